// Ring master: injects congestion updates and configuration flits, removes returns.
module rtr_ring_master
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  update_valid,
  input  logic [7:0]            update_group,
  input  logic [2:0]            update_slot,
  input  logic [7:0]            update_byte,

  input  logic                  offer_valid,       // configuration flit
  input  logic                  offer_urgent,      // route word B, which follows word A at once
  input  logic [RING_WIDTH-1:0] offer_flit,
  output logic                  offer_grant,

  output logic                  ring_out_valid,    // to u_part3
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic                  ring_in_valid,     // from u_part0
  // Only the type and data of a returning flit are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_WIDTH-1:0] ring_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  response_valid,
  output logic [63:0]           response_data,
  output logic                  done_valid
);

  localparam int QUEUE_DEPTH = 2;
  localparam int UPDATE_WIDTH = 19;

  logic [UPDATE_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic                    queue_write_pointer;
  logic                    queue_read_pointer;
  logic [1:0]              queue_count;

  logic                    grant_update;
  logic                    inject;
  logic [UPDATE_WIDTH-1:0] update_head;
  logic [RING_WIDTH-1:0]   update_flit;
  logic                    out_clk;

  logic                    return_valid;
  logic [2:0]              return_type;
  logic [63:0]             return_data;
  logic                    return_clk;

  // UPDATE QUEUE
  // Updates arrive at most every other cycle and wait only behind a route
  // word B, so two entries never overflow.
  always_ff @(posedge clk) begin
    if (update_valid) begin
      queue[queue_write_pointer] <= {update_group, update_slot, update_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer  <= 1'b0;
      queue_count         <= 2'd0;
    end
    else begin
      if (update_valid) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (grant_update) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + 2'(update_valid) - 2'(grant_update);
    end
  end

  assign update_head = queue[queue_read_pointer];

  always_comb begin
    update_flit = '0;
    update_flit[R_TYPE +: 3] = FLIT_CONG;
    update_flit[R_ADDR +: 8] = update_head[18:11];
    update_flit[R_SLOT +: 3] = update_head[10:8];
    update_flit[R_DATA +: 64] = {8{update_head[7:0]}};
  end

  // INJECTION
  // Every returning flit is removed, so the slot leaving the tile is always
  // empty; congestion updates take it first, except for a route word B.
  assign offer_grant  = offer_valid && (offer_urgent || queue_count == 2'd0);
  assign grant_update = (queue_count != 2'd0) && !offer_grant;
  assign inject       = offer_grant || grant_update;

  rtr_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (inject),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= offer_grant ? offer_flit : update_flit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end
    else begin
      ring_out_valid <= inject;
    end
  end

  // RETURN
  rtr_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (ring_in_valid),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_type <= ring_in_data[R_TYPE +: 3];
    return_data <= ring_in_data[R_DATA +: 64];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= ring_in_valid;
    end
  end

  assign response_valid = return_valid && (return_type == FLIT_RD_RSP);
  assign response_data  = return_data;
  assign done_valid     = return_valid && (return_type == FLIT_DONE);

  // CHECKS
`ifndef SYNTHESIS
  // Checks start in the cycle after the first reset edge, since the state
  // before it is arbitrary.
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen   = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_seen   <= reset_seen || reset === 1'b1;
    checks_armed <= reset_seen;
  end

  // A register, route or read flit that comes back was taken by no partition.
  return_taken: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0)
                                 !(return_valid && !response_valid && !done_valid
                                   && return_type != FLIT_CONG))
    else $error("ring master: flit of type %0d came back untaken", return_type);
  route_pair: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0)
                               ring_out_valid && ring_out_data[R_TYPE +: 3] == FLIT_ROUTE_A
                               |=> ring_out_valid && ring_out_data[R_TYPE +: 3] == FLIT_ROUTE_B)
    else $error("ring master: route word A not followed by word B in the next slot");
  queue_overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0)
                                   !(update_valid && !grant_update && queue_count == 2'(QUEUE_DEPTH)))
    else $error("ring master: congestion update queue overflow");
`endif

endmodule
