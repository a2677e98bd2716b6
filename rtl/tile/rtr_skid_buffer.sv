// Two-entry skid buffer behind a registered ready.
module rtr_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,            // synchronized pin reset, ahead of the tree
  input  logic             scan_en,
  input  logic             accept,                 // the consumer can take more

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;

  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // HANDSHAKES
  assign push = in_valid && ready_q;
  assign pop  = head_valid && out_ready;

  // The head takes the spare first, else the input; the spare only ever takes
  // the input, in the cycle after the consumer stopped. The entries load on
  // ready alone, which keeps in_valid off the clock gates, and an entry
  // loaded with no push stays invalid.
  assign head_load  = (!head_valid || pop) && (spare_valid || ready_q);
  assign spare_load = ready_q && head_valid && !pop;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (!head_valid || pop) begin
      head_valid_next  = spare_valid || push;
      spare_valid_next = 1'b0;
    end
    else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Ready follows the consumer one cycle late; the spare takes what arrives in
  // that cycle.
  always_ff @(posedge clk) begin
    ready_q <= !reset && !reset_early && accept && !spare_valid_next;
  end

  // ENTRIES
  rtr_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  rtr_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = head_valid;
  assign out_data  = head_data;

  // CHECKS
`ifndef SYNTHESIS
  // Checks start in the cycle after the first reset edge, since the state
  // before it is arbitrary.
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen   = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_seen   <= reset_seen || reset === 1'b1;
    checks_armed <= reset_seen;
  end

  spare_overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(push && spare_valid))
    else $error("skid buffer: input taken with both entries full");
`endif

endmodule
