ECO 1: SRAM clock checks
========================

The patched RTL gates every SRAM clock pin with an integrated clock gate whose enable is the port's enable
pin and whose test input is ``scan_en``. The mutant check of ``rtr_part_eco1`` drew two mutants in these
gates that the locked testbench does not catch, because neither changes a decision:

- clk inverted at the CLK pin of ``u_path_select.g_replica[0].u_ram.u_write_gate.u_icg`` (mutant 3), which
  writes the replica half a cycle early, with data that is already stable;
- scan_en inverted at the SE pin of ``u_flowlet_pipe.u_table.g_bank[1].u_ram.u_read_gate.u_icg`` (mutant 18),
  which holds that gate open in functional mode and costs power alone.

The design stays as it is, and the testbench gets a checker. ``eco/sram_clock_check.sv`` is bound to every
SRAM model of the tile (80 gated pins in the four partitions, 2 at the master table and the 8 ungated route
table pins) and fails a run on any of these:

.. list-table::
   :header-rows: 1

   * - Check
     - Pins
   * - a rising edge of the SRAM clock while clk is low, or in the high phase but not at clk's rising edge
     - every SRAM clock pin
   * - an edge in a cycle whose port enable is low, with ``scan_en`` low
     - gated pins
   * - no edge in a cycle whose port enable is high, with ``scan_en`` low
     - gated pins

The enable is read at clk's rising edge, before that edge's updates, which is the value that the gate's latch
holds. A cycle is judged at clk's falling edge. At the end of a run the checker prints its totals and fails
when it found fewer or more pins than the ECO gates, so that a renamed macro cannot leave its clocks
unchecked. It runs as the extra bench of ``rtr_part_eco1``, ``rtr_part_shrink_eco1`` and both ECO tiles, on
the workload and reset runs (0.24 and 0.41 s of processor time in Verilator), and ``make eco1-clock-check``
runs it in the simulator.

Bad inputs
----------

Each check was seen to fail on a copy of the patched RTL changed by hand. The counts are over the whole
workload run in Verilator, with the error limit raised so that every failure prints.

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Edge while clk is low
     - Edge off clk's edge
     - Edge with enable low
     - No edge with enable high
   * - clk inverted at replica 1's write gate
     - 3,312
     - 0
     - 0
     - 3,312
   * - scan_en inverted at bank 3's read gate
     - 0
     - 0
     - 19,379
     - 0
   * - replica write gates clocked 0.2 ns late
     - 0
     - 23,896
     - 11,046
     - 11,046

With the master table's bind left out, the reset run fails on the count of pins (80 gated found, 82 in the
design). On the unchanged copy the workload run judges 417,380 gated pin cycles, 43,990 of them with the enable high,
and the reset run 656,902 and 196,460, with no failure.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Without the checker
     - With the checker
   * - all modules, of 30
     - 27 (90.0%)
     - 29 (96.7%)
   * - control logic, of 20
     - 19 (95.0%)
     - 19 (95.0%)

Both gate mutants are now caught by the checker's workload run. The locked testbench alone still catches
90.0% and 95.0%, which is what binds at a release. The survivors left are those of release 1.0: the bank
select bit stuck in bank 6's read enable, whose extra reads nothing uses, and bit 20 of an event counter,
which no short run reaches.

The tile's draw on the patched RTL holds one SRAM gate mutant (clk stuck at 0 at a bank read gate), which
the locked testbench catches, and scores 28 of 30 (93.3%) and 20 of 20 with the checker as without it. Its
survivors are release 1.0's two, a register read-back case and clk inverted at the clock gate of an output
FIFO entry, which the checker does not cover because it is no SRAM clock.

Not checked
-----------

The simulator ignores the 0.2 ns delay of the third copy, so that copy was judged in Verilator alone.

Register clock gates
--------------------

The tile's draw on the patched RTL leaves release 1.0's survivor at the register clock gates: clk inverted at
the CLK pin of ``u_part0.u_out_fifo.g_entry[4].u_gate.u_icg`` (mutant 23). The entry is then written at
the falling edge of clk with data that is already stable, so no decision changes. The design stays as it
is, and ``eco/clock_gate_check.sv`` is bound to every ``ICGx1_ASAP7_75t_R`` cell of the tile (43 in the tile
and 20 in each partition, all on clk). It fails a run on either of these:

.. list-table::
   :header-rows: 1

   * - Check
     - Judged
   * - a rising edge of GCLK that does not come with a rising edge of clk
     - at the rise while clk is low, else at clk's falling edge
   * - GCLK high while clk or the cell's own CLK pin is low
     - at a rise of GCLK, and 1 ps after each falling edge of clk and of CLK

No register gate runs on tbase_clk, because the time base's registers are not gated, so every gate is judged
against clk. At the end the checker prints its totals and fails when it counted other than 123 gates or
judged no rise of GCLK. The workload and reset runs never push a partition's FIFO past four entries, so
the extra bench of all four ECO configurations now runs the backpressure test as well, with both checkers.

The unchanged copy judges 66,079 rises of GCLK on the workload run, 116,122 on the reset run and 57,373 on
the backpressure run, with no failure, in 0.71, 1.12 and 0.41 s in Verilator. Each check was seen to fail
on a copy of the patched RTL or of the cell's model changed by hand, with the error limit raised. The
level failures of the second copy fall half at clk and half at the CLK pin.

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Run
     - Edge failures
     - Level failures
   * - clk inverted at ``u_part0``'s FIFO entry 4 gate
     - backpressure
     - 161
     - 161
   * - the cell's model with GCLK falling 0.1 ns after CLK, in every gate
     - workload
     - 0
     - 132,158

The inverted clock passes the workload and reset runs with no failure, which is why the backpressure run was
added. Every other test of the locked testbench also leaves that entry unclocked.

.. list-table::
   :header-rows: 1

   * - Tile draw
     - Before
     - After
   * - all modules, of 30
     - 28 (93.3%)
     - 29 (96.7%)
   * - control logic, of 20
     - 20 (100.0%)
     - 20 (100.0%)

Mutant 23 is now caught by the backpressure run of the extra bench at its first write of the entry
("rising edge of GCLK while clk is low" at 1,494 ns). The locked testbench alone still catches 93.3%, and
the survivor left is release 1.0's register read-back case. The extra bench's three runs with both
checkers take 0.92, 1.57 and 0.72 s in the mutant build.

The rule for a rise in clk's high phase but away from its edge was not seen failing on its own, because
the RTL has no delays and neither hand change moves a rise of GCLK into the high phase of clk.
