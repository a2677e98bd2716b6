// Simulation model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  reg [63:0] mem [0:255];
  reg [63:0] rdata;

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rdata <= mem[addr_in];
    end
    else
      rdata <= 64'bx;

  assign rd_out = rdata;

endmodule
