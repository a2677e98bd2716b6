// Configuration ring node: register access, route entry staging and replica updates.
module rtr_ring_node
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            part_id,

  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // Register access
  output logic                  reg_write,
  output logic [7:0]            reg_address,
  output logic [63:0]           reg_write_data,
  input  logic [63:0]           reg_read_data,

  // Replica update
  output logic                  replica_write,
  output logic [7:0]            replica_group,
  output logic [2:0]            replica_slot,
  output logic [7:0]            replica_byte,

  // Route entry
  input  logic                  route_idle,       // stage 3 holds no descriptor and no clear runs
  output logic                  route_write,
  output logic [7:0]            route_group,
  output logic [63:0]           route_a,
  output logic [63:0]           route_b,
  output logic                  route_bubble      // lowers desc_ready for the next cycle
);

  // INPUT REGISTER
  logic                  flit_valid;
  logic [RING_WIDTH-1:0] flit;

  always_ff @(posedge clk) begin
    if (reset)
      flit_valid <= 1'b0;
    else
      flit_valid <= ring_in_valid;
    flit <= ring_in_data;
  end

  // DECODE
  logic [2:0]  flit_type;
  logic        for_us;
  logic        take_reg_write;
  logic        take_reg_read;
  logic        take_route_a;
  logic        take_route_b;
  logic        congestion;

  assign flit_type      = flit[R_TYPE +: 3];
  assign for_us         = flit_valid && flit[R_PART +: 2] == part_id;
  assign take_reg_write = for_us && flit_type == FLIT_REG_WR;
  assign take_reg_read  = for_us && flit_type == FLIT_REG_RD;
  assign take_route_a   = for_us && flit_type == FLIT_ROUTE_A;
  assign take_route_b   = for_us && flit_type == FLIT_ROUTE_B;
  assign congestion     = flit_valid && flit_type == FLIT_CONG;

  assign reg_write      = take_reg_write;
  assign reg_address    = flit[R_ADDR +: 8];
  assign reg_write_data = flit[R_DATA +: 64];

  assign replica_write  = congestion;
  assign replica_group  = flit[R_ADDR +: 8];
  assign replica_slot   = flit[R_SLOT +: 3];
  assign replica_byte   = flit[R_DATA + 8 * replica_slot +: 8];

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= flit_valid && !take_reg_write && !take_route_a;
    ring_out_data <= flit;
    if (take_reg_read) begin
      ring_out_data[R_TYPE +: 3]  <= FLIT_RD_RSP;
      ring_out_data[R_DATA +: 64] <= reg_read_data;
    end
    if (take_route_b)
      ring_out_data[R_TYPE +: 3] <= FLIT_DONE;
  end

  // ROUTE ENTRY STAGING
  logic route_a_clock;
  logic route_b_clock;
  logic pending;

  rtr_clock_gate u_route_a_gate (
    .clk     (clk),
    .enable  (take_route_a),
    .scan_en (scan_en),
    .gclk    (route_a_clock)
  );

  rtr_clock_gate u_route_b_gate (
    .clk     (clk),
    .enable  (take_route_b),
    .scan_en (scan_en),
    .gclk    (route_b_clock)
  );

  always_ff @(posedge route_a_clock)
    route_a <= flit[R_DATA +: 64];

  always_ff @(posedge route_b_clock) begin
    route_b     <= flit[R_DATA +: 64];
    route_group <= flit[R_ADDR +: 8];
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (take_route_b)
      pending <= 1'b1;
    else if (route_write)
      pending <= 1'b0;
  end

  assign route_write  = pending && route_idle;
  assign route_bubble = take_route_b;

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

  staged_entry_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    pending && !route_write |-> !(take_route_a || take_route_b));
`endif

endmodule
