// Score of one candidate: hop weight times local plus remote congestion, plus the bias.
module rtr_score (
  input  logic [2:0]  hops,
  input  logic [3:0]  queue_depth,
  input  logic [7:0]  congestion,
  input  logic [7:0]  bias,
  output logic [11:0] score
);

  logic [8:0] load;

  assign load  = 9'(queue_depth) + 9'(congestion);
  assign score = 12'(hops) * 12'(load) + 12'(bias);

endmodule
