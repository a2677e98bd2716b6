// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:127];
  reg [63:0] rdata;

  wire        collide;
  wire [63:0] collide_mask;

  // Bits being written at the read edge come back unknown, as the array
  // gives no write-through.
  assign collide      = wen_in && (waddr_in == raddr_in);
  assign collide_mask = collide ? wmask_in : 64'd0;

  // READ
  always @(posedge rclk)
    if (ren_in)
      rdata <= (mem[raddr_in] & ~collide_mask) | (64'bx & collide_mask);
    else
      rdata <= 64'bx;

  // WRITE
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  assign rdata_out = rdata;

endmodule
