// Path selector: route and replica reads, candidate scoring and the best candidate.
module rtr_path_select
  import rtr_pkg::*;
(
  input  logic                  clk,

  // Lookup, combinational in stage 3
  input  logic                  lookup_valid,
  input  logic [7:0]            lookup_group,
  input  logic [3:0]            lookup_rotation,

  input  logic [QD_WIDTH-1:0]   qd_depth,
  input  logic [2:0]            min_hops,
  input  logic [2:0]            other_hops,
  input  logic [7:0]            bias,

  // Table writes
  input  logic                  clear,
  input  logic [7:0]            clear_row,
  input  logic                  route_write,
  input  logic [7:0]            route_group,
  input  logic [63:0]           route_a,
  input  logic [63:0]           route_b,
  input  logic                  replica_write,
  input  logic [7:0]            replica_group,
  input  logic [2:0]            replica_slot,
  input  logic [7:0]            replica_byte,

  // Stage 7
  output logic                  best_valid,
  output logic [2:0]            best_slot,
  output logic [6:0]            best_port,
  output logic [7:0]            best_group,
  output logic [63:0]           route_a7,
  output logic [63:0]           route_b7
);

  // ROUTE TABLES
  logic        route_enable;
  logic        route_write_enable;
  logic [7:0]  route_address;
  logic [63:0] route_a_data;
  logic [63:0] route_b_data;

  assign route_write_enable = clear || route_write;
  assign route_enable       = lookup_valid || route_write_enable;
  assign route_address      = clear ? clear_row : (route_write ? route_group : lookup_group);

  rtr_ram_1rw_256x64 u_route_a (
    .clk          (clk),
    .enable       (route_enable),
    .write_enable (route_write_enable),
    .address      (route_address),
    .write_data   (clear ? '0 : route_a),
    .read_data    (route_a_data)
  );

  rtr_ram_1rw_256x64 u_route_b (
    .clk          (clk),
    .enable       (route_enable),
    .write_enable (route_write_enable),
    .address      (route_address),
    .write_data   (clear ? '0 : route_b),
    .read_data    (route_b_data)
  );

  // REPLICA
  // The clear owns the write port, so an update arriving during it is lost.
  // Notifications are held off until the clear is over.
  logic [1:0][63:0] replica_data;
  logic             replica_update;
  logic [63:0]      replica_mask;

  assign replica_update = replica_write && !clear;
  assign replica_mask   = 64'hFF << (8 * replica_slot);

  for (genvar m = 0; m < 2; m++) begin : g_replica
    logic replica_read;
    logic replica_store;

    assign replica_read  = lookup_valid && lookup_group[7] == 1'(m);
    assign replica_store = clear || (replica_update && replica_group[7] == 1'(m));

    rtr_ram_1r1w_128x64 u_ram (
      .clk           (clk),
      .read_enable   (replica_read),
      .read_address  (lookup_group[6:0]),
      .read_data     (replica_data[m]),
      .write_enable  (replica_store),
      .write_address (clear ? clear_row[6:0] : replica_group[6:0]),
      .write_data    (clear ? '0 : {8{replica_byte}}),
      .write_mask    (clear ? '1 : replica_mask)
    );
  end

  // STAGE 3
  logic [6:0] start3;
  logic       half3;
  logic       merge3;
  logic [2:0] merge_slot3;
  logic [7:0] merge_byte3;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++)
      start3[k] <= 4'(lookup_rotation % 4'd7) == 4'(k);
    half3       <= lookup_group[7];
    merge3      <= replica_update && replica_group == lookup_group;
    merge_slot3 <= replica_slot;
    merge_byte3 <= replica_byte;
  end

  // STAGE 4
  // A replica write to the row read at the same edge is merged here, as the
  // macro returns the written byte unknown.
  logic [63:0]                  merge_mask3;
  logic [63:0]                  replica_read3;
  logic [CANDIDATES-1:0]        cand_valid3;
  logic [CANDIDATES-1:0][2:0]   cand_slot3;
  logic [CANDIDATES-1:0][6:0]   cand_port3;
  logic [63:0]                  replica4;
  logic [63:0]                  route_a4;
  logic [63:0]                  route_b4;
  logic [CANDIDATES-1:0]        cand_valid4;
  logic [CANDIDATES-1:0][2:0]   cand_slot4;
  logic [CANDIDATES-1:0][6:0]   cand_port4;

  assign merge_mask3   = merge3 ? 64'hFF << (8 * merge_slot3) : '0;
  assign replica_read3 = (replica_data[half3] & ~merge_mask3) | ({8{merge_byte3}} & merge_mask3);

  rtr_candidates u_candidates (
    .route_b    (route_b_data),
    .start      (start3),
    .cand_valid (cand_valid3),
    .cand_slot  (cand_slot3),
    .cand_port  (cand_port3)
  );

  always_ff @(posedge clk) begin
    replica4    <= replica_read3;
    route_a4    <= route_a_data;
    route_b4    <= route_b_data;
    cand_valid4 <= cand_valid3;
    cand_slot4  <= cand_slot3;
    cand_port4  <= cand_port3;
  end

  // STAGE 5
  logic [63:0]                  route_a5;
  logic [63:0]                  route_b5;
  logic [CANDIDATES-1:0]        cand_valid5;
  logic [CANDIDATES-1:0][2:0]   cand_slot5;
  logic [CANDIDATES-1:0][8:0]   load5;

  always_ff @(posedge clk) begin
    route_a5    <= route_a4;
    route_b5    <= route_b4;
    cand_valid5 <= cand_valid4;
    cand_slot5  <= cand_slot4;
    for (int c = 0; c < CANDIDATES; c++)
      load5[c] <= 9'(qd_depth[QD_BITS * cand_port4[c] +: QD_BITS]) + 9'(replica4[8 * cand_slot4[c] +: 8]);
  end

  // STAGE 6
  logic [CANDIDATES-1:0][11:0]  score5;
  logic [63:0]                  route_a6;
  logic [63:0]                  route_b6;
  logic [CANDIDATES-1:0]        cand_valid6;
  logic [CANDIDATES-1:0][2:0]   cand_slot6;
  logic [CANDIDATES-1:0][11:0]  score6;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_score
    rtr_score u_score (
      .hops  (c == 0 ? min_hops : other_hops),
      .load  (load5[c]),
      .bias  (c == 0 ? 8'd0 : bias),
      .score (score5[c])
    );
  end

  always_ff @(posedge clk) begin
    route_a6    <= route_a5;
    route_b6    <= route_b5;
    cand_valid6 <= cand_valid5;
    cand_slot6  <= cand_slot5;
    score6      <= score5;
  end

  // STAGE 7
  logic       best_valid6;
  logic [2:0] best_slot6;

  rtr_min_tree u_min_tree (
    .cand_valid (cand_valid6),
    .cand_slot  (cand_slot6),
    .cand_score (score6),
    .best_valid (best_valid6),
    .best_slot  (best_slot6)
  );

  always_ff @(posedge clk) begin
    route_a7   <= route_a6;
    route_b7   <= route_b6;
    best_valid <= best_valid6;
    best_slot  <= best_slot6;
    best_port  <= route_b6[8 * best_slot6 +: 7];
    best_group <= route_a6[8 * best_slot6 +: 8];
  end

endmodule
