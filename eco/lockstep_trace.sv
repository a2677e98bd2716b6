// Cycle trace of the tile's output ports and of each partition's, for a lockstep comparison of two RTL versions.
module rtr_lockstep_trace
  import rtr_pkg::*;
(
  input logic                   clk,

  // TILE OUTPUTS
  input logic                   desc0_ready,
  input logic                   desc1_ready,
  input logic                   desc2_ready,
  input logic                   desc3_ready,
  input logic                   dec0_valid,
  input logic                   dec1_valid,
  input logic                   dec2_valid,
  input logic                   dec3_valid,
  input logic [DEC_WIDTH-1:0]   dec0_data,
  input logic [DEC_WIDTH-1:0]   dec1_data,
  input logic [DEC_WIDTH-1:0]   dec2_data,
  input logic [DEC_WIDTH-1:0]   dec3_data,
  input logic                   ntf_ready,
  input logic                   cfg_ready,
  input logic                   cfg_rsp_valid,
  input logic [63:0]            cfg_rsp_data,
  input logic [TILE_CHAINS-1:0] scan_out,

  // PARTITION OUTPUTS
  input logic                   part_desc_ready [4],
  input logic                   part_dec_valid [4],
  input logic [DEC_WIDTH-1:0]   part_dec_data [4],
  input logic                   part_ring_out_valid [4],
  input logic [RING_WIDTH-1:0]  part_ring_out_data [4],
  input logic [PART_CHAINS-1:0] part_scan_out [4]
);

  int     file;
  longint cycles;
  string  path;
  string  line;

  // HEADER
  // Every port's name and width, in the order of the values on each cycle's line.
  initial begin
    cycles = 0;
    if (!$value$plusargs("lockstep_trace=%s", path))
      $fatal(1, "lockstep trace: no +lockstep_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "lockstep trace: cannot open %s", path);
    line = "ports";
    for (int p = 0; p < 4; p++)
      line = {line, $sformatf(" desc%0d_ready:1", p)};
    for (int p = 0; p < 4; p++)
      line = {line, $sformatf(" dec%0d_valid:1 dec%0d_data:%0d", p, p, DEC_WIDTH)};
    line = {line, $sformatf(" ntf_ready:1 cfg_ready:1 cfg_rsp_valid:1 cfg_rsp_data:64 scan_out:%0d", TILE_CHAINS)};
    for (int p = 0; p < 4; p++)
      line = {line, $sformatf(" u_part%0d.desc_ready:1 u_part%0d.dec_valid:1 u_part%0d.dec_data:%0d", p, p, p,
                              DEC_WIDTH),
              $sformatf(" u_part%0d.ring_out_valid:1 u_part%0d.ring_out_data:%0d u_part%0d.scan_out:%0d", p, p,
                        RING_WIDTH, p, PART_CHAINS)};
    $fdisplay(file, "%s", line);
  end

  // ONE LINE A CYCLE
  // The ports are read at the falling edge, half a cycle after the rising edge that set them, so the gated SRAM
  // clocks of a patched copy, a few delta cycles behind clk, cannot change what is read.
  always @(negedge clk) begin
    cycles++;
    line = $sformatf("%0d %h %h %h %h %h %h %h %h %h %h %h %h", cycles, desc0_ready, desc1_ready, desc2_ready,
                     desc3_ready, dec0_valid, dec0_data, dec1_valid, dec1_data, dec2_valid, dec2_data, dec3_valid,
                     dec3_data);
    line = {line, $sformatf(" %h %h %h %h %h", ntf_ready, cfg_ready, cfg_rsp_valid, cfg_rsp_data, scan_out)};
    for (int p = 0; p < 4; p++)
      line = {line, $sformatf(" %h %h %h %h %h %h", part_desc_ready[p], part_dec_valid[p], part_dec_data[p],
                              part_ring_out_valid[p], part_ring_out_data[p], part_scan_out[p])};
    $fdisplay(file, "%s", line);
  end

  // TRAILER
  // The cycle count marks a complete trace, so a run that stops early leaves a trace the comparison rejects.
  final begin
    $fdisplay(file, "end %0d", cycles);
    $fclose(file);
  end

endmodule

// BIND
bind rtr_tile rtr_lockstep_trace u_lockstep_trace (
  .clk                 (clk),
  .desc0_ready         (desc0_ready),
  .desc1_ready         (desc1_ready),
  .desc2_ready         (desc2_ready),
  .desc3_ready         (desc3_ready),
  .dec0_valid          (dec0_valid),
  .dec1_valid          (dec1_valid),
  .dec2_valid          (dec2_valid),
  .dec3_valid          (dec3_valid),
  .dec0_data           (dec0_data),
  .dec1_data           (dec1_data),
  .dec2_data           (dec2_data),
  .dec3_data           (dec3_data),
  .ntf_ready           (ntf_ready),
  .cfg_ready           (cfg_ready),
  .cfg_rsp_valid       (cfg_rsp_valid),
  .cfg_rsp_data        (cfg_rsp_data),
  .scan_out            (scan_out),
  .part_desc_ready     ('{u_part0.desc_ready, u_part1.desc_ready, u_part2.desc_ready, u_part3.desc_ready}),
  .part_dec_valid      ('{u_part0.dec_valid, u_part1.dec_valid, u_part2.dec_valid, u_part3.dec_valid}),
  .part_dec_data       ('{u_part0.dec_data, u_part1.dec_data, u_part2.dec_data, u_part3.dec_data}),
  .part_ring_out_valid ('{u_part0.ring_out_valid, u_part1.ring_out_valid, u_part2.ring_out_valid,
                          u_part3.ring_out_valid}),
  .part_ring_out_data  ('{u_part0.ring_out_data, u_part1.ring_out_data, u_part2.ring_out_data,
                          u_part3.ring_out_data}),
  .part_scan_out       ('{u_part0.scan_out, u_part1.scan_out, u_part2.scan_out, u_part3.scan_out})
);
