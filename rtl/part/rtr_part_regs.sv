// Partition registers: flowlet and score settings, error injection, status and counters.
module rtr_part_regs
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  part_id,
  input  logic        clear_busy,

  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  output logic [15:0] threshold,
  output logic [3:0]  resolution,
  output logic [2:0]  min_hops,
  output logic [2:0]  other_hops,
  output logic [7:0]  bias,
  output logic [63:0] inject_mask,
  input  logic        inject_used,

  input  logic        decision_sent,
  input  logic [5:0]  decision_flags
);

  // SETTINGS
  logic settings_clock;
  logic write_flowlet;
  logic write_score;

  assign write_flowlet = write && address == PREG_FLOWLET;
  assign write_score   = write && address == PREG_SCORE;

  rtr_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (reset || write_flowlet || write_score),
    .scan_en (scan_en),
    .gclk    (settings_clock)
  );

  // A resolution above 8 is stored as 8
  always_ff @(posedge settings_clock) begin
    if (reset) begin
      threshold  <= 16'h0040;
      resolution <= 4'd0;
      min_hops   <= 3'd1;
      other_hops <= 3'd2;
      bias       <= 8'd0;
    end
    else begin
      if (write_flowlet) begin
        threshold  <= write_data[15:0];
        resolution <= write_data[19:16] > 4'd8 ? 4'd8 : write_data[19:16];
      end
      if (write_score) begin
        min_hops   <= write_data[2:0];
        other_hops <= write_data[6:4];
        bias       <= write_data[15:8];
      end
    end
  end

  // ERROR INJECTION
  // The mask goes to the first write-back after the register write and is
  // then cleared. A write-back in the cycle of the write still takes the old one.
  logic inject_clock;
  logic write_inject;
  logic inject_armed;

  assign write_inject = write && address == PREG_INJECT;

  rtr_clock_gate u_inject_gate (
    .clk     (clk),
    .enable  (reset || write_inject || (inject_used && inject_armed)),
    .scan_en (scan_en),
    .gclk    (inject_clock)
  );

  always_ff @(posedge inject_clock) begin
    if (reset || !write_inject)
      inject_mask <= '0;
    else
      inject_mask <= write_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      inject_armed <= 1'b0;
    else if (write_inject)
      inject_armed <= 1'b1;
    else if (inject_used)
      inject_armed <= 1'b0;
  end

  // COUNTERS
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0]       count_up;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_up[0] = decision_sent;
  assign count_up[1] = decision_sent && decision_flags[F_NEW];
  assign count_up[2] = decision_sent && decision_flags[F_COLLISION];
  assign count_up[3] = decision_sent && decision_flags[F_CORRECTED];
  assign count_up[4] = decision_sent && decision_flags[F_UNCORRECT];
  assign count_up[5] = decision_sent && decision_flags[F_NO_ROUTE];

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic counter_clock;

    rtr_clock_gate u_gate (
      .clk     (clk),
      .enable  (reset || count_up[n]),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock)
      if (reset)
        counter[n] <= '0;
      else
        counter[n] <= counter[n] + 1'b1;
  end

  // READ
  always_comb begin
    read_data = '0;
    case (address)
      PREG_FLOWLET:   read_data[19:0] = {resolution, threshold};
      PREG_SCORE:     read_data[15:0] = {bias, 1'b0, other_hops, 1'b0, min_hops};
      PREG_INJECT:    read_data       = inject_mask;
      PREG_STATUS:    read_data[8:0]  = {clear_busy, 1'b0, 3'(CANDIDATES), 2'b0, part_id};
      PREG_DECISIONS: read_data[31:0] = counter[0];
      PREG_NEW:       read_data[31:0] = counter[1];
      PREG_COLLIDE:   read_data[31:0] = counter[2];
      PREG_CORRECTED: read_data[31:0] = counter[3];
      PREG_UNCORRECT: read_data[31:0] = counter[4];
      PREG_NO_ROUTE:  read_data[31:0] = counter[5];
      default:        read_data       = '0;
    endcase
  end

endmodule
