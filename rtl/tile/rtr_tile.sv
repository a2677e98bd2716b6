// Clarion-RTR tile: four partitions, port registers and the shared units.
module rtr_tile
  import rtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       desc0_valid,
  output logic                       desc0_ready,
  input  logic [DESC_WIDTH-1:0]      desc0_data,
  input  logic                       desc1_valid,
  output logic                       desc1_ready,
  input  logic [DESC_WIDTH-1:0]      desc1_data,
  input  logic                       desc2_valid,
  output logic                       desc2_ready,
  input  logic [DESC_WIDTH-1:0]      desc2_data,
  input  logic                       desc3_valid,
  output logic                       desc3_ready,
  input  logic [DESC_WIDTH-1:0]      desc3_data,

  output logic                       dec0_valid,
  input  logic                       dec0_ready,
  output logic [DEC_WIDTH-1:0]       dec0_data,
  output logic                       dec1_valid,
  input  logic                       dec1_ready,
  output logic [DEC_WIDTH-1:0]       dec1_data,
  output logic                       dec2_valid,
  input  logic                       dec2_ready,
  output logic [DEC_WIDTH-1:0]       dec2_data,
  output logic                       dec3_valid,
  input  logic                       dec3_ready,
  output logic [DEC_WIDTH-1:0]       dec3_data,

  input  logic                       qd_valid,
  input  logic [QD_WIDTH-1:0]        qd_depth,

  input  logic                       ntf_valid,
  output logic                       ntf_ready,
  input  logic [NTF_WIDTH-1:0]       ntf_data,

  input  logic                       cfg_valid,
  output logic                       cfg_ready,
  input  logic [63:0]                cfg_data,
  input  logic                       cfg_last,
  output logic                       cfg_rsp_valid,
  output logic [63:0]                cfg_rsp_data,

  input  logic                       tbase_clk,
  input  logic                       tbase_rst_n,

  input  logic                       scan_en,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out
);

  logic                  reset_early;
  logic [3:0]            part_reset_n;
  logic [3:0]            port_reset;
  logic                  east_reset;

  logic [3:0]            part_desc_valid;
  logic [3:0]            part_desc_ready;
  logic [DESC_WIDTH-1:0] part_desc_data [4];
  logic [3:0]            part_dec_valid;
  logic [3:0]            part_dec_ready;
  logic [DEC_WIDTH-1:0]  part_dec_data [4];

  logic [TIME_WIDTH-1:0] time_now;

  logic                  qd_east_load;
  logic [3:0]            qd_load;            // load of u_qd_copy3 .. u_qd_copy0
  logic [QD_WIDTH-1:0]   qd_east;
  logic [QD_WIDTH-1:0]   qd_copy3;
  logic [QD_WIDTH-1:0]   qd_copy2;
  logic [QD_WIDTH-1:0]   qd_copy1;
  logic [QD_WIDTH-1:0]   qd_copy0;

  logic                  ring_valid [5];     // hop into u_part3 .. u_part0, then back to the tile
  logic [RING_WIDTH-1:0] ring_data [5];

  logic [3:0]            parts_seen_ready;
  logic                  parts_ready;
  logic                  clear_busy;
  logic [2:0]            ewma_shift;
  logic                  ntf_accepted;
  logic                  update_valid;
  logic [7:0]            update_group;
  logic [2:0]            update_slot;
  logic [7:0]            update_byte;
  logic                  read_request;
  logic [7:0]            read_group;
  logic                  read_issue;
  logic [63:0]           read_data;
  logic                  offer_valid;
  logic                  offer_urgent;
  logic [RING_WIDTH-1:0] offer_flit;
  logic                  offer_grant;
  logic                  response_valid;
  logic [63:0]           response_data;
  logic                  done_valid;

  // RESETS
  rtr_reset_tree u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_early  (reset_early),
    .part_reset_n (part_reset_n),
    .port_reset   (port_reset),
    .east_reset   (east_reset)
  );

  // SOUTH PORT REGISTERS
  rtr_skid_buffer #(
    .WIDTH (DESC_WIDTH)
  ) u_south0 (
    .clk         (clk),
    .reset       (port_reset[0]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .accept      (part_desc_ready[0]),
    .in_valid    (desc0_valid),
    .in_ready    (desc0_ready),
    .in_data     (desc0_data),
    .out_valid   (part_desc_valid[0]),
    .out_ready   (part_desc_ready[0]),
    .out_data    (part_desc_data[0])
  );

  rtr_skid_buffer #(
    .WIDTH (DESC_WIDTH)
  ) u_south1 (
    .clk         (clk),
    .reset       (port_reset[1]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .accept      (part_desc_ready[1]),
    .in_valid    (desc1_valid),
    .in_ready    (desc1_ready),
    .in_data     (desc1_data),
    .out_valid   (part_desc_valid[1]),
    .out_ready   (part_desc_ready[1]),
    .out_data    (part_desc_data[1])
  );

  rtr_skid_buffer #(
    .WIDTH (DESC_WIDTH)
  ) u_south2 (
    .clk         (clk),
    .reset       (port_reset[2]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .accept      (part_desc_ready[2]),
    .in_valid    (desc2_valid),
    .in_ready    (desc2_ready),
    .in_data     (desc2_data),
    .out_valid   (part_desc_valid[2]),
    .out_ready   (part_desc_ready[2]),
    .out_data    (part_desc_data[2])
  );

  rtr_skid_buffer #(
    .WIDTH (DESC_WIDTH)
  ) u_south3 (
    .clk         (clk),
    .reset       (port_reset[3]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .accept      (part_desc_ready[3]),
    .in_valid    (desc3_valid),
    .in_ready    (desc3_ready),
    .in_data     (desc3_data),
    .out_valid   (part_desc_valid[3]),
    .out_ready   (part_desc_ready[3]),
    .out_data    (part_desc_data[3])
  );

  // NORTH PORT REGISTERS
  rtr_north_port u_north0 (
    .clk         (clk),
    .reset       (port_reset[0]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .in_valid    (part_dec_valid[0]),
    .in_ready    (part_dec_ready[0]),
    .in_data     (part_dec_data[0]),
    .out_valid   (dec0_valid),
    .out_ready   (dec0_ready),
    .out_data    (dec0_data)
  );

  rtr_north_port u_north1 (
    .clk         (clk),
    .reset       (port_reset[1]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .in_valid    (part_dec_valid[1]),
    .in_ready    (part_dec_ready[1]),
    .in_data     (part_dec_data[1]),
    .out_valid   (dec1_valid),
    .out_ready   (dec1_ready),
    .out_data    (dec1_data)
  );

  rtr_north_port u_north2 (
    .clk         (clk),
    .reset       (port_reset[2]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .in_valid    (part_dec_valid[2]),
    .in_ready    (part_dec_ready[2]),
    .in_data     (part_dec_data[2]),
    .out_valid   (dec2_valid),
    .out_ready   (dec2_ready),
    .out_data    (dec2_data)
  );

  rtr_north_port u_north3 (
    .clk         (clk),
    .reset       (port_reset[3]),
    .reset_early (reset_early),
    .scan_en     (scan_en),
    .in_valid    (part_dec_valid[3]),
    .in_ready    (part_dec_ready[3]),
    .in_data     (part_dec_data[3]),
    .out_valid   (dec3_valid),
    .out_ready   (dec3_ready),
    .out_data    (dec3_data)
  );

  // QUEUE-DEPTH BROADCAST
  // The east register loads 0 during reset, and the copies follow it west one
  // stage a cycle.
  assign qd_east_load = qd_valid || east_reset;

  always_ff @(posedge clk) begin
    qd_load <= {qd_east_load, qd_load[3:1]};
  end

  rtr_qd_stage u_qd_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (qd_east_load),
    .depth_in  (east_reset ? '0 : qd_depth),
    .depth_out (qd_east)
  );

  rtr_qd_stage u_qd_copy3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (qd_load[3]),
    .depth_in  (qd_east),
    .depth_out (qd_copy3)
  );

  rtr_qd_stage u_qd_copy2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (qd_load[2]),
    .depth_in  (qd_copy3),
    .depth_out (qd_copy2)
  );

  rtr_qd_stage u_qd_copy1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (qd_load[1]),
    .depth_in  (qd_copy2),
    .depth_out (qd_copy1)
  );

  rtr_qd_stage u_qd_copy0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (qd_load[0]),
    .depth_in  (qd_copy1),
    .depth_out (qd_copy0)
  );

  // PARTITIONS
  // The ring runs from the tile east to west through the partitions and back.
  rtr_part u_part0 (
    .clk            (clk),
    .rst_n          (part_reset_n[0]),
    .desc_valid     (part_desc_valid[0]),
    .desc_ready     (part_desc_ready[0]),
    .desc_data      (part_desc_data[0]),
    .dec_valid      (part_dec_valid[0]),
    .dec_ready      (part_dec_ready[0]),
    .dec_data       (part_dec_data[0]),
    .qd_depth       (qd_copy0),
    .time_now       (time_now),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .part_id        (2'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  rtr_part u_part1 (
    .clk            (clk),
    .rst_n          (part_reset_n[1]),
    .desc_valid     (part_desc_valid[1]),
    .desc_ready     (part_desc_ready[1]),
    .desc_data      (part_desc_data[1]),
    .dec_valid      (part_dec_valid[1]),
    .dec_ready      (part_dec_ready[1]),
    .dec_data       (part_dec_data[1]),
    .qd_depth       (qd_copy1),
    .time_now       (time_now),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .part_id        (2'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  rtr_part u_part2 (
    .clk            (clk),
    .rst_n          (part_reset_n[2]),
    .desc_valid     (part_desc_valid[2]),
    .desc_ready     (part_desc_ready[2]),
    .desc_data      (part_desc_data[2]),
    .dec_valid      (part_dec_valid[2]),
    .dec_ready      (part_dec_ready[2]),
    .dec_data       (part_dec_data[2]),
    .qd_depth       (qd_copy2),
    .time_now       (time_now),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .part_id        (2'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  rtr_part u_part3 (
    .clk            (clk),
    .rst_n          (part_reset_n[3]),
    .desc_valid     (part_desc_valid[3]),
    .desc_ready     (part_desc_ready[3]),
    .desc_data      (part_desc_data[3]),
    .dec_valid      (part_dec_valid[3]),
    .dec_ready      (part_dec_ready[3]),
    .dec_data       (part_dec_data[3]),
    .qd_depth       (qd_copy3),
    .time_now       (time_now),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .part_id        (2'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // PARTITION CLEAR
  // Each partition holds desc_ready low until its tables are clear, and no
  // descriptor is offered before then, so its first high desc_ready ends the
  // clear.
  always_ff @(posedge clk) begin
    if (east_reset) begin
      parts_seen_ready <= 4'd0;
    end
    else begin
      parts_seen_ready <= parts_seen_ready | part_desc_ready;
    end
  end

  assign parts_ready = &parts_seen_ready;

  // CONGESTION TABLE
  rtr_congestion u_congestion (
    .clk          (clk),
    .reset        (east_reset),
    .reset_early  (reset_early),
    .scan_en      (scan_en),
    .parts_ready  (parts_ready),
    .ntf_valid    (ntf_valid),
    .ntf_ready    (ntf_ready),
    .ntf_data     (ntf_data),
    .ewma_shift   (ewma_shift),
    .accepted     (ntf_accepted),
    .clear_busy   (clear_busy),
    .read_request (read_request),
    .read_group   (read_group),
    .read_issue   (read_issue),
    .read_data    (read_data),
    .update_valid (update_valid),
    .update_group (update_group),
    .update_slot  (update_slot),
    .update_byte  (update_byte)
  );

  // CONFIGURATION
  rtr_config u_config (
    .clk            (clk),
    .reset          (east_reset),
    .reset_early    (reset_early),
    .scan_en        (scan_en),
    .enable         (parts_ready && !clear_busy),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_data   (cfg_rsp_data),
    .offer_valid    (offer_valid),
    .offer_urgent   (offer_urgent),
    .offer_flit     (offer_flit),
    .offer_grant    (offer_grant),
    .response_valid (response_valid),
    .response_data  (response_data),
    .done_valid     (done_valid),
    .read_request   (read_request),
    .read_group     (read_group),
    .read_issue     (read_issue),
    .read_data      (read_data),
    .ntf_accepted   (ntf_accepted),
    .time_now       (time_now),
    .ewma_shift     (ewma_shift)
  );

  // RING MASTER
  rtr_ring_master u_ring (
    .clk            (clk),
    .reset          (east_reset),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_group   (update_group),
    .update_slot    (update_slot),
    .update_byte    (update_byte),
    .offer_valid    (offer_valid),
    .offer_urgent   (offer_urgent),
    .offer_flit     (offer_flit),
    .offer_grant    (offer_grant),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .response_valid (response_valid),
    .response_data  (response_data),
    .done_valid     (done_valid)
  );

  // TIME BASE
  rtr_time_base u_time_base (
    .tbase_clk   (tbase_clk),
    .tbase_rst_n (tbase_rst_n),
    .clk         (clk),
    .reset       (east_reset),
    .time_now    (time_now)
  );

endmodule
