// Score of one candidate: hop weight times its load, plus the bias.
module rtr_score (
  input  logic [2:0]  hops,
  input  logic [8:0]  load,        // local queue depth plus remote congestion
  input  logic [7:0]  bias,
  output logic [11:0] score
);

  assign score = 12'(hops) * 12'(load) + 12'(bias);

endmodule
