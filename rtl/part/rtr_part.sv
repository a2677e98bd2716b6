// Port partition of the path-selection tile: one flowlet decision per cycle.
module rtr_part
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_WIDTH-1:0]  desc_data,

  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [DEC_WIDTH-1:0]   dec_data,

  input  logic [QD_WIDTH-1:0]    qd_depth,
  input  logic [TIME_WIDTH-1:0]  time_now,

  input  logic                   ring_in_valid,
  input  logic [RING_WIDTH-1:0]  ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_WIDTH-1:0]  ring_out_data,

  input  logic [1:0]             part_id,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  // desc_ready counts the descriptors in flight exactly, so eight entries are
  // enough for the six in stages 2 to 7 and the two accepted while a low
  // ready takes effect. The output register drains every cycle and holds none.
  localparam int FIFO_DEPTH = 8;

  // BOUNDARY INPUTS
  logic                  rst_n_q;
  logic                  reset;
  logic [TIME_WIDTH-1:0] time_q;
  logic [1:0]            part_id_q;
  logic                  dec_ready_q;

  always_ff @(posedge clk) begin
    rst_n_q     <= rst_n;
    time_q      <= time_now;
    part_id_q   <= part_id;
    dec_ready_q <= dec_ready;
  end

  assign reset = !rst_n_q;

  // TABLE CLEAR
  logic       clear_busy;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b1;
      clear_row  <= '0;
    end
    else if (clear_busy) begin
      clear_busy <= clear_row != 8'hFF;
      clear_row  <= clear_row + 1'b1;
    end
  end

  // STAGE 2
  logic                  desc_ready_q;
  logic                  accept;
  logic                  desc_clock;
  logic [7:2]            valid;
  logic [DESC_WIDTH-1:0] desc2;

  assign accept = desc_valid && desc_ready_q;

  rtr_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock)
    desc2 <= desc_data;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[6:2], accept};
  end

  // STAGE 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            hash2;           // bits 63:51 take no part
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STAMP_WIDTH-1:0] stamp2;
  logic [15:0]            threshold;
  logic [3:0]             resolution;
  logic [2:0]             min_hops;
  logic [2:0]             other_hops;
  logic [7:0]             bias;

  rtr_hash u_hash (
    .tuple (desc2[TUPLE_WIDTH-1:0]),
    .hash  (hash2)
  );

  assign stamp2 = STAMP_WIDTH'(time_q >> resolution);

  // DESCRIPTOR FIELDS
  typedef struct packed {
    logic [1:0]  traffic_class;
    logic [47:0] tag;
    logic [13:0] length;
    logic [7:0]  group;
  } fields_t;

  fields_t fields2;
  fields_t fields3;
  fields_t fields4;
  fields_t fields5;
  fields_t fields6;
  fields_t fields7;

  assign fields2 = '{
    traffic_class: desc2[D_CLASS +: 2],
    tag:           desc2[D_TAG +: 48],
    length:        desc2[D_LENGTH +: 14],
    group:         desc2[D_GROUP +: 8]
  };

  always_ff @(posedge clk) begin
    fields3 <= fields2;
    fields4 <= fields3;
    fields5 <= fields4;
    fields6 <= fields5;
    fields7 <= fields6;
  end

  // RING NODE
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [63:0] reg_write_data;
  logic [63:0] reg_read_data;
  logic        replica_write;
  logic [7:0]  replica_group;
  logic [2:0]  replica_slot;
  logic [7:0]  replica_byte;
  logic        route_write;
  logic [7:0]  route_group;
  logic [63:0] route_a;
  logic [63:0] route_b;
  logic        route_bubble;

  rtr_ring_node u_ring_node (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .part_id        (part_id_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .replica_write  (replica_write),
    .replica_group  (replica_group),
    .replica_slot   (replica_slot),
    .replica_byte   (replica_byte),
    .route_idle     (!valid[2] && !clear_busy),
    .route_write    (route_write),
    .route_group    (route_group),
    .route_a        (route_a),
    .route_b        (route_b),
    .route_bubble   (route_bubble)
  );

  // PATH SELECTION
  logic        best_valid;
  logic [2:0]  best_slot;
  logic [6:0]  best_port;
  logic [7:0]  best_group;
  logic [63:0] route_a7;
  logic [63:0] route_b7;
  logic [SLOTS-1:0] route_valid7;

  rtr_path_select u_path_select (
    .clk             (clk),
    .lookup_valid    (valid[2]),
    .lookup_group    (fields2.group),
    .lookup_rotation (hash2[ROT_LSB +: 4]),
    .qd_depth        (qd_depth),
    .min_hops        (min_hops),
    .other_hops      (other_hops),
    .bias            (bias),
    .clear           (clear_busy),
    .clear_row       (clear_row),
    .route_write     (route_write),
    .route_group     (route_group),
    .route_a         (route_a),
    .route_b         (route_b),
    .replica_write   (replica_write),
    .replica_group   (replica_group),
    .replica_slot    (replica_slot),
    .replica_byte    (replica_byte),
    .best_valid      (best_valid),
    .best_slot       (best_slot),
    .best_port       (best_port),
    .best_group      (best_group),
    .route_a7        (route_a7),
    .route_b7        (route_b7)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_route_valid
    assign route_valid7[s] = route_b7[8 * s + 7];
  end

  // FLOWLET PIPELINE
  logic [63:0]            inject_mask;
  logic                   inject_used;
  logic [INDEX_WIDTH-1:0] index7;
  logic [2:0]             entry_slot;
  logic                   keep;
  logic                   sent;
  logic [2:0]             sent_slot;
  logic                   collision;
  logic                   corrected;
  logic                   uncorrectable;

  rtr_flowlet_pipe u_flowlet_pipe (
    .clk           (clk),
    .reset         (reset),
    .ahead_valid   (valid[7]),
    .lookup_valid  (valid[2]),
    .lookup_index  (hash2[INDEX_WIDTH-1:0]),
    .lookup_tag    (hash2[INDEX_WIDTH +: TAG_WIDTH]),
    .lookup_stamp  (stamp2),
    .threshold     (threshold),
    .inject_mask   (inject_mask),
    .inject_used   (inject_used),
    .clear         (clear_busy),
    .clear_row     (clear_row[6:0]),
    .best_valid    (best_valid),
    .best_slot     (best_slot),
    .route_valid   (route_valid7),
    .index         (index7),
    .entry_slot    (entry_slot),
    .keep          (keep),
    .sent          (sent),
    .sent_slot     (sent_slot),
    .collision     (collision),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // STAGE 8 DECISION
  logic [6:0]           kept_port;
  logic [7:0]           kept_group;
  logic [6:0]           port8;
  logic [7:0]           group8;
  logic [5:0]           flags8;
  logic [DEC_WIDTH-1:0] decision8;

  assign kept_port  = route_b7[8 * entry_slot +: 7];
  assign kept_group = route_a7[8 * entry_slot +: 8];

  always_comb begin
    if (keep) begin
      port8  = kept_port;
      group8 = kept_group;
    end
    else if (best_valid) begin
      port8  = best_port;
      group8 = best_group;
    end
    else begin
      port8  = 7'd0;
      group8 = fields7.group;
    end
  end

  always_comb begin
    flags8              = '0;
    flags8[F_NEW]       = !keep;
    flags8[F_COLLISION] = collision;
    flags8[F_CORRECTED] = corrected;
    flags8[F_UNCORRECT] = uncorrectable;
    flags8[F_NO_ROUTE]  = !sent;
  end

  always_comb begin
    decision8                  = '0;
    decision8[O_TAG +: 48]     = fields7.tag;
    decision8[O_PORT +: 7]     = port8;
    decision8[O_NONMIN]        = sent_slot != 3'd0;
    decision8[O_GROUP +: 8]    = group8;
    decision8[O_LENGTH +: 14]  = fields7.length;
    decision8[O_CLASS +: 2]    = fields7.traffic_class;
    decision8[O_INDEX +: 10]   = index7;
    decision8[O_FLAGS +: 6]    = flags8;
  end

  // OUTPUT FIFO
  logic [$clog2(FIFO_DEPTH+1)-1:0] stored;

  rtr_out_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (DEC_WIDTH)
  ) u_out_fifo (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_valid   (valid[7]),
    .push_data    (decision8),
    .send_allowed (dec_ready_q),
    .out_valid    (dec_valid),
    .out_data     (dec_data),
    .count        (stored)
  );

  // DESCRIPTOR READY
  logic [4:0] committed;
  logic       room;

  always_comb begin
    committed = 5'(stored) + 5'(desc_ready_q) + 5'd1;
    for (int s = 2; s <= 7; s++)
      committed = committed + 5'(valid[s]);
  end

  assign room = committed <= 5'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (reset)
      desc_ready_q <= 1'b0;
    else
      desc_ready_q <= room && !clear_busy && !route_bubble;
  end

  assign desc_ready = desc_ready_q;

  // REGISTERS
  rtr_part_regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .part_id        (part_id_q),
    .clear_busy     (clear_busy),
    .write          (reg_write),
    .address        (reg_address),
    .write_data     (reg_write_data),
    .read_data      (reg_read_data),
    .threshold      (threshold),
    .resolution     (resolution),
    .min_hops       (min_hops),
    .other_hops     (other_hops),
    .bias           (bias),
    .inject_mask    (inject_mask),
    .inject_used    (inject_used),
    .decision_sent  (dec_valid),
    .decision_flags (dec_data[O_FLAGS +: 6])
  );

  // ASSERTIONS
  // Judged only once a reset has been seen, because the state is arbitrary
  // from a random start until the reset reaches the partition.
`ifndef SYNTHESIS
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (reset === 1'b1)
      reset_seen <= 1'b1;

  route_port_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(valid[2] && (route_write || clear_busy)));
`endif

  // SCAN
  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
