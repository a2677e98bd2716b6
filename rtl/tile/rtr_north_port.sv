// Decision port register of one partition, with the buffer for the ready loop.
module rtr_north_port
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,        // synchronized pin reset, ahead of the tree
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DEC_WIDTH-1:0] in_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DEC_WIDTH-1:0] out_data
);

  // The partition registers in_ready and loads its output register from that
  // copy, so two decisions can still arrive after in_ready falls, and every
  // cycle with in_valid high is a decision taken. The output register and four
  // entries hold all that may be in flight while in_ready stays high at one
  // decision a cycle.
  localparam int DEPTH = 4;

  logic [DEC_WIDTH-1:0] entry [DEPTH];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic                 ready_delayed;             // in_ready of the previous cycle

  logic                 hold;
  logic                 load_out;
  logic                 take_entry;
  logic                 bypass;
  logic                 write;
  logic                 out_enable;
  logic                 out_clk;
  logic [2:0]           count_on_load;
  logic [2:0]           count_on_hold;
  logic [3:0]           committed;
  logic [DEPTH-1:0]     entry_clk;

  assign hold = reset || reset_early;

  // OUTPUT REGISTER
  assign load_out   = !out_valid || out_ready;
  assign take_entry = load_out && (count != 3'd0);
  assign bypass     = load_out && (count == 3'd0) && in_valid;
  assign out_enable = take_entry || bypass;

  rtr_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The gate opens only where the register loads, so the data choice needs
  // no term of out_ready, which arrives late from the pin.
  always_ff @(posedge out_clk) begin
    out_data <= (count != 3'd0) ? entry[read_pointer] : in_data;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      out_valid <= 1'b0;
    end
    else if (load_out) begin
      out_valid <= out_enable;
    end
  end

  // BUFFER
  assign write = in_valid && !bypass;

  // Both outcomes of the count are formed ahead of out_ready.
  assign count_on_load = (count == 3'd0) ? 3'd0 : count - 3'd1 + 3'(in_valid);
  assign count_on_hold = count + 3'(in_valid);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rtr_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write && (write_pointer == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [DEC_WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end
    else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take_entry) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= load_out ? count_on_load : count_on_hold;
    end
  end

  // READY TO THE PARTITION
  // Count every decision held or still able to arrive, as if none left at the
  // pins; one more fits while that count is at most DEPTH.
  assign committed = 4'(out_valid) + 4'(count) + 4'(in_valid) + 4'(ready_delayed) + 4'(in_ready);

  always_ff @(posedge clk) begin
    in_ready      <= !hold && (committed <= 4'(DEPTH));
    ready_delayed <= !hold && in_ready;
  end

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

  buffer_overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(write && count == 3'(DEPTH)))
    else $error("north port: decision written into a full buffer");
`endif

endmodule
