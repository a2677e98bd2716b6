// One register stage of the queue-depth broadcast.
module rtr_qd_stage
  import rtr_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                load,
  input  logic [QD_WIDTH-1:0] depth_in,
  output logic [QD_WIDTH-1:0] depth_out
);

  logic depth_clk;

  rtr_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth_out <= depth_in;
  end

endmodule
