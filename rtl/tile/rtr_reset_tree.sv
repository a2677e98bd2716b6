// Core reset synchronizer and its pipelined tree.
module rtr_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_early,                  // synchronized pin reset
  output logic [3:0] part_reset_n,                 // to u_part0 .. u_part3
  output logic [3:0] port_reset,                   // south and north port registers of each partition
  output logic       east_reset                    // shared units in the east column
);

  logic synced_n;
  logic reset_root;

  rtr_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_n)
  );

  assign reset_early = !synced_n;

  // The partitions and the top's own logic leave reset at the same edge, so no
  // port registers a stale output of a partition that is still in reset.
  always_ff @(posedge clk) begin
    reset_root   <= reset_early;
    part_reset_n <= {4{!reset_root}};
    port_reset   <= {4{reset_root}};
    east_reset   <= reset_root;
  end

endmodule
