// Shifts a random sequence through every scan chain of a netlist and checks that it leaves each chain whole.
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int                lengths [CHAINS];

  // Every clock is the shift clock, and the functional inputs are left open.
  `TOP dut (
`ifdef TILE
    .tbase_clk   (clk),
    .tbase_rst_n (1'b1),
`endif
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    int rising;
    int total;
    int failures;
    int longest;
    if (!$value$plusargs("rising=%d", rising))
      $fatal(1, "no +rising= count of rising-edge scan flops");

    // SHIFT
    // Data changes a quarter period after the rising edge and is read a quarter before the next.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #2.5;
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      #5;
      seen[cycle] = scan_out;
    end

    // COMPARE
    // A chain of L rising-edge flops shows its first known bit L cycles after the start, and from
    // then on every bit sent, inverted or not. A falling-edge flop ahead of a rising one adds no cycle.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      logic invert;
      length = -1;
      for (int cycle = 0; cycle < CYCLES && length < 0; cycle++)
        if (!$isunknown(seen[cycle][chain]))
          length = cycle;
      if (length < 1 || length > CYCLES - 64) begin
        $display("chain %0d: no whole sequence out (first known bit at cycle %0d of %0d)", chain, length, CYCLES);
        failures++;
        continue;
      end
      invert = seen[length][chain] ^ sent[0][chain];
      mismatches = 0;
      for (int cycle = length; cycle < CYCLES; cycle++)
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ invert))
          mismatches++;
      $display("chain %0d: %0d cycles, %s, %0d of %0d bits wrong", chain, length,
               invert ? "inverting" : "not inverting", mismatches, CYCLES - length);
      if (mismatches != 0)
        failures++;
      lengths[chain] = length;
      total += length;
    end
    $display("chains hold %0d rising-edge flops in all, the netlist has %0d", total, rising);
    if (total != rising)
      failures++;

    // BALANCE
    // The longest chain sets the shift time, so every chain stays within a tenth of the mean.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (lengths[chain] > longest)
        longest = lengths[chain];
    $display("chains shift in %0d cycles, the longest, against a mean of %0.1f", longest, real'(total) / CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      if (10 * CHAINS * lengths[chain] > 11 * total || 10 * CHAINS * lengths[chain] < 9 * total) begin
        $display("chain %0d: %0d cycles, more than a tenth off the mean", chain, lengths[chain]);
        failures++;
      end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d faults", failures);
    $finish;
  end

endmodule
