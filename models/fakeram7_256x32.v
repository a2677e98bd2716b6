// Simulation model of the kit's 256 x 32 single-port SRAM macro.
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];
  integer    row;

  // A write returns unknown read data, and an idle cycle leaves the output
  // unknown, so that no caller can depend on either.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= 32'bx;
        rd_out <= 32'bx;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 32'bx;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
    else begin
      rd_out <= 32'bx;
    end
  end

endmodule
