// Time base counted in tbase_clk and carried into clk as time_now.
module rtr_time_base
  import rtr_pkg::*;
(
  input  logic                  tbase_clk,
  input  logic                  tbase_rst_n,
  input  logic                  clk,
  input  logic                  reset,
  output logic [TIME_WIDTH-1:0] time_now
);

  // Hold cycles after the synchronized time-base reset ends; the Gray register's
  // jump to 0 is through the synchronizers well before that.
  localparam logic [3:0] HOLD_CYCLES = 4'd12;

  logic                  tbase_synced_n;
  logic                  tbase_reset;
  logic [TIME_WIDTH-1:0] count;
  logic [TIME_WIDTH-1:0] gray;

  logic [TIME_WIDTH-1:0] gray_core;
  logic [TIME_WIDTH-1:0] binary_core;
  logic [TIME_WIDTH-1:0] count_core;
  logic                  tbase_synced_core_n;
  logic                  tbase_reset_core;
  logic [3:0]            hold_count;
  logic                  holding;
  logic [TIME_WIDTH-1:0] offset;

  // TBASE_CLK DOMAIN
  rtr_sync u_tbase_reset_sync (
    .clk      (tbase_clk),
    .async_in (tbase_rst_n),
    .sync_out (tbase_synced_n)
  );

  assign tbase_reset = !tbase_synced_n;

  always_ff @(posedge tbase_clk) begin
    if (tbase_reset) begin
      count <= '0;
      gray  <= '0;
    end
    else begin
      count <= count + 1'b1;
      gray  <= count ^ (count >> 1);
    end
  end

  // CROSSING INTO CLK
  for (genvar i = 0; i < TIME_WIDTH; i++) begin : g_gray_sync
    rtr_sync u_sync (
      .clk      (clk),
      .async_in (gray[i]),
      .sync_out (gray_core[i])
    );
  end

  rtr_sync u_tbase_reset_core_sync (
    .clk      (clk),
    .async_in (tbase_synced_n),
    .sync_out (tbase_synced_core_n)
  );

  assign tbase_reset_core = !tbase_synced_core_n;

  // Gray to binary
  always_comb begin
    binary_core[TIME_WIDTH-1] = gray_core[TIME_WIDTH-1];
    for (int i = TIME_WIDTH - 2; i >= 0; i--) begin
      binary_core[i] = binary_core[i+1] ^ gray_core[i];
    end
  end

  always_ff @(posedge clk) begin
    count_core <= binary_core;
  end

  // MONOTONIC TIME
  assign holding = tbase_reset_core || (hold_count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 4'd0;
    end
    else if (tbase_reset_core) begin
      hold_count <= HOLD_CYCLES;
    end
    else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // The offset is taken in the last hold cycle, so the count restarts from the
  // value held.
  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= '0;
    end
    else if (!tbase_reset_core && hold_count == 4'd1) begin
      offset <= time_now - count_core;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
    end
    else if (!holding) begin
      time_now <= count_core + offset;
    end
  end

endmodule
