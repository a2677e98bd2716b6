// Resets a netlist from an unknown state and checks that no valid or ready output is unknown afterwards.
module four_state_tb;

  localparam int RESET_CYCLES = 4;      // minimum rst_n length of the interface specification
  localparam int CHECK_CYCLES = 400;    // beyond the 256-cycle table clear

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int failures = 0;

  always #0.5 clk = ~clk;

`ifdef TILE
  logic tbase_clk = 1'b0;
  logic tbase_rst_n = 1'b0;
  wire [3:0] desc_ready;
  wire [3:0] dec_valid;
  wire ntf_ready;
  wire cfg_ready;
  wire cfg_rsp_valid;

  always #1.6 tbase_clk = ~tbase_clk;

  // Inputs idle at 0 and every decision link ready.
  rtr_tile dut (
    .clk (clk), .rst_n (rst_n), .tbase_clk (tbase_clk), .tbase_rst_n (tbase_rst_n),
    .desc0_valid (1'b0), .desc0_ready (desc_ready[0]), .desc0_data ('0),
    .desc1_valid (1'b0), .desc1_ready (desc_ready[1]), .desc1_data ('0),
    .desc2_valid (1'b0), .desc2_ready (desc_ready[2]), .desc2_data ('0),
    .desc3_valid (1'b0), .desc3_ready (desc_ready[3]), .desc3_data ('0),
    .dec0_valid (dec_valid[0]), .dec0_ready (1'b1), .dec0_data (),
    .dec1_valid (dec_valid[1]), .dec1_ready (1'b1), .dec1_data (),
    .dec2_valid (dec_valid[2]), .dec2_ready (1'b1), .dec2_data (),
    .dec3_valid (dec_valid[3]), .dec3_ready (1'b1), .dec3_data (),
    .qd_valid (1'b0), .qd_depth ('0),
    .ntf_valid (1'b0), .ntf_ready (ntf_ready), .ntf_data ('0),
    .cfg_valid (1'b0), .cfg_ready (cfg_ready), .cfg_data ('0), .cfg_last (1'b0),
    .cfg_rsp_valid (cfg_rsp_valid), .cfg_rsp_data (),
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  wire [10:0] controls = {desc_ready, dec_valid, ntf_ready, cfg_ready, cfg_rsp_valid};
  localparam string NAMES = "desc_ready[3:0] dec_valid[3:0] ntf_ready cfg_ready cfg_rsp_valid";

  initial begin
    repeat (2) @(posedge tbase_clk);
    repeat (RESET_CYCLES) @(posedge tbase_clk);
    tbase_rst_n <= 1'b1;
  end
`else
  wire desc_ready;
  wire dec_valid;
  wire ring_out_valid;

  rtr_part dut (
    .clk (clk), .rst_n (rst_n),
    .desc_valid (1'b0), .desc_ready (desc_ready), .desc_data ('0),
    .dec_valid (dec_valid), .dec_ready (1'b1), .dec_data (),
    .qd_depth ('0), .time_now ('0), .part_id (2'd0),
    .ring_in_valid (1'b0), .ring_in_data ('0), .ring_out_valid (ring_out_valid), .ring_out_data (),
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  wire [2:0] controls = {desc_ready, dec_valid, ring_out_valid};
  localparam string NAMES = "desc_ready dec_valid ring_out_valid";
`endif

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        $display("cycle %0d after reset: %s = %b", cycle, NAMES, controls);
        failures++;
      end
    end
    if (failures == 0)
      $display("FOUR STATE PASS: %s known for %0d cycles after reset", NAMES, CHECK_CYCLES);
    else
      $display("FOUR STATE FAIL: unknown control outputs in %0d cycles", failures);
    $finish;
  end

endmodule
