Clarion-RTR verification
========================

The tile is verified by one self-checking testbench, ``rtr_tile_tb``, which
instantiates ``rtr_tile`` once as ``dut`` with every port of the interface
specification (``scan_en`` and ``scan_in`` held at 0). It checks the tile
against a reference model written from the interface specification alone, the
package ``rtr_model_pkg``. The bench reaches nothing inside the design, uses no
DPI and writes no file, so the same source runs on the RTL and on the netlists,
in Verilator and in the four-state simulator.

Reference model
---------------

The model holds, for each partition, the flowlet table, both route words of
every group, the congestion replica, the registers and the decision counters,
and for the tile the master congestion table with its average, the queue-depth
loads and the notifications in the order accepted. It evaluates the decision
rule one descriptor at a time, in each port's order, when the decision reaches
the north pins.

Where the specification leaves an order free, the model tries every outcome it
allows and follows the one that the design took:

- a route write, between the acceptance of its header and the edge after
  ``cfg_ready`` returns, gives the old or the new entry, never a mix.
- the queue-depth vector in force at the edge before acceptance, or one loaded
  up to four edges after it.
- any prefix of the notifications to the descriptor's group accepted in the 15
  cycles before acceptance.
- the stamp within one tick of the time-base count at acceptance, so a gap
  near the threshold may be kept or not. A gap across a reset of either clock
  is only bounded above, because it reads shorter than the time elapsed.
- an injected entry read within seven cycles of its write may be forwarded
  clean or read from the table.
- a congestion read returns any prefix of the updates to its word accepted
  from 8 cycles before its header up to the response.
- counters read under traffic lie between the decisions delivered before the
  header and those accepted before the response.

The model's hash is checked at the start of every run against vectors made by
an independent script (``tests/cases/gen_hash_vectors.py``). The tuple changes
that alter one tag bit alone come from a second script
(``tests/cases/gen_tag_deltas.py``), which uses the linearity of the CRC.

Bench
-----

Inputs change at the falling edge of ``clk``, and every transfer is resolved
from what was driven and what the outputs were before the rising edge, so no
output is sampled at an edge. Each link has its own scoreboard.

- Each port's descriptors and decisions are checked for order, loss and
  duplicates, and every field of the decision is compared, the flowlet index
  and the flags included. The latency is measured for each one.
- ``ntf_ready`` must be low in the cycle after each accepted notification.
- Read responses must come in order, and each is checked against the model.
  Route writes are tracked to the edge at which ``cfg_ready`` returns, and no
  flit may be taken while a read or a route write is outstanding.

Nothing is judged before ``rst_n`` has acted. From the fourth edge after
``rst_n`` falls every ready must be low, and it must stay low until the clear
is over, 256 cycles or more after the reset ends. Decisions and responses seen
in the first three edges after the fall must still be correct ones, and none
may follow until new traffic arrives. The bench never relies on X: valid and
ready must be exactly 0 or 1 outside reset, and a decision or response with
unknown bits fails.

``clk`` runs at ``+period_ns`` (1.0 ns by default). ``tbase_clk`` runs at
3.2 ns with a random phase that keeps its edges off both edges of ``clk``. A
watchdog ends a run that stops making progress. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``, and each mismatch raises ``$error``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Run
     - Review
     - What it covers
   * - ``workload``
     - R5
     - All four ports at one descriptor a cycle with ``decN_ready`` high, 32
       groups, hot and cold flows, notifications at the highest rate, a new
       queue-depth vector every few cycles and configuration reads throughout.
       Prints ``FIGURE decisions_per_port_cycle`` over a window of 2,000 cycles
       and ``FIGURE latency_cycles``, and fails below 1.0 or above 11. Its
       activity gives the power figure.
   * - ``forward``
     - R1
     - Two packets of one index at every distance from 1 to 8 cycles, on fresh
       and stale entries, 5, 6 and 7 flows of one index in round-robin, and
       flows that share a bank or a row.
   * - ``replica``
     - R2
     - Descriptors to one group on every port in every cycle while
       notifications to that group arrive at the highest accepted rate, with
       the average shift at 0 so that each update moves the choice.
   * - ``ecc``
     - R3
     - Flowlet spacings 2 to 5 while the stamp changes, then one error
       injected through INJECT at each of the 64 bits of the entry in every
       partition and two in each field (slot, stamp, tag, valid, check bits),
       the decision that follows, the forward after it and the counters,
       and an injected write-back followed inside the forward window, which
       must give the clean entry with no flag. The errors are read back
       under a threshold of zero at resolution 8. A ``TIME`` read before
       and after each round shows that both stamps are equal, and a single
       error must then give the kept path with the corrected flag alone, so
       a wrong bit in any field changes the decision.
   * - ``collide``
     - R4, C1
     - Two flows of different groups on one index, interleaved every cycle
       and every third cycle: one path while both are active, each on its own
       group's port, with the collision flag and counter, under a bias of
       200 that a later FLOWLET write must leave alone. Then the shared slot
       is made invalid for one group. Last, for each of the 37 tag bits, two
       flows on one index whose tags differ in that bit alone.
   * - ``backpressure``
     - R5, R6
     - ``decN_ready`` low for 1, 2, 3 and 10 cycles, at random, and long
       enough to stop the south ports, then route writes under full traffic.
   * - ``route``
     - R7
     - All 256 route entries of every partition rewritten under full load on
       all four ports. Each port may lose at most one decision slot for each
       entry written to its partition.
   * - ``notify``
     - R8, R11
     - The average against the model over every shift (a steady sample of 100
       is reached, a sample of 7 moves it), back-to-back notifications to rows
       of one macro, to one word, to one byte and to both macros, reads during
       updates, and descriptors that use the replicas.
   * - ``tbase``
     - R9, R14
     - ``tbase_rst_n`` at four periods in each phase of ``tbase_clk`` against
       ``clk`` under traffic, flowlets whose gap spans a reset, a long reset,
       and ``TIME`` read throughout, which must never go backwards.
   * - ``wrap``
     - R10, C2
     - Gaps just under the threshold times the unit (kept) and just over the
       threshold plus one unit (new) at resolutions 0, 2 and 3, and a gap of
       2^16 + 10 ticks (kept), with ``tbase_clk`` at 1.13 clk periods for that part.
   * - ``reset``
     -
     - ``rst_n`` alone at four cycles in each cycle of the time-base transfer
       and at eleven, ``tbase_rst_n`` alone, both together and overlapping,
       and a second reset during the clear, all in mid-traffic, with every
       link offered a transfer in the first cycle its ready is high.
   * - ``candidates``
     - C4
     - Slot 0 and slots 4 to 7 invalid with 1 to 3 valid for every rotation,
       no valid slot, and congestion that rewards a slot outside the rotation
       window, with the model sized from STATUS. Also register reset values,
       read-only and unused numbers, every partition register read back
       after a write to each number, the resolution limit and eight
       malformed packets counted in CFG_ERR.

Results
-------

Every run passes on the current RTL, in Verilator and in the four-state
simulator (``tools/run_bench.sh``), and with seeds 2 to 13 as well. The times
below are Verilator's wall time for each run on the RTL of the whole tile,
4.6 s for all twelve. The build takes about a minute with two jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Decisions
   * - ``workload``
     - 5 us
     - 0.17 s
     - 8,800
   * - ``forward``
     - 3 us
     - 0.37 s
     - 1,224
   * - ``replica``
     - 2 us
     - 0.08 s
     - 4,400
   * - ``ecc``
     - 23 us
     - 0.49 s
     - 1,856
   * - ``collide``
     - 2 us
     - 0.05 s
     - 680
   * - ``backpressure``
     - 4 us
     - 0.13 s
     - 5,972
   * - ``route``
     - 19 us
     - 0.71 s
     - 64,800
   * - ``notify``
     - 6 us
     - 0.14 s
     - 1,386
   * - ``tbase``
     - 4 us
     - 0.15 s
     - 7,820
   * - ``wrap``
     - 78 us
     - 1.85 s
     - 104
   * - ``reset``
     - 8 us
     - 0.31 s
     - 1,300
   * - ``candidates``
     - 8 us
     - 0.13 s
     - 188

The workload gives 1.000 decisions per port and cycle and a largest latency of
9 cycles. In the route reload every port lost exactly 256 decision slots to
the 256 entries written to its partition, in 16,416 cycles. The runs together
reach 99.7% of the RTL's lines and 97.6% of its branches.

On the synthesized tile netlist (the partitions from their RTL) every run
passes from two random start states. From the third random start and from
all ones, an assertion inside the partition fires at the first edge, while
``rst_n`` is still low, and stops the run.

Both mutant checks pass. The partition's catches 29 of its 30 mutants over
all modules and 19 of 20 in control logic, and the tile's catches 28 of 30 and
20 of 20. Four mutants survive, and no run can tell them from the design:

- Partition, bank 6's read enable also raised for a read of bank 7
  (``rtr_flowlet_table.sv``, bank select). The extra read only reloads bank
  6's output register. The bank multiplexer takes its select from the
  registered read index, so the descriptor still gets bank 7, and bank 6's
  output is selected again only after a read of bank 6, which reloads it.
- Partition, bit 20 of the NEW counter stuck at 0. It shows only after 2^20
  new flowlets in one partition, about a million cycles, far beyond the 40 s
  that all runs may take together.
- Tile, the match of UNCORRECT (0x14) in the partition's register read
  multiplexer stuck at 0. The netlist that the check mutates builds that
  multiplexer in slices by bit range, and this match steers bits 19:16 alone,
  so a read of UNCORRECT changes only once the counter passes 65,535. Each
  uncorrectable decision needs an INJECT write of its own, so no short run
  gets there. With the mutant the ecc run still reads the expected count of
  10 from every partition.
- Tile, the clock of output FIFO entry 4's gate inverted. The entry then
  loads at the falling edge before the rising edge that should load it, with
  the same data and enable, because both come from registers. It would read
  differently only at an edge that writes and reads it at once, which needs a
  push into a full FIFO, and the partition's descriptor ready never allows
  one. The backpressure run fills the FIFO to all eight entries and writes
  and reads each entry about 150 times in every partition.

Earlier survivors are now caught. A FLOWLET write that also loads the SCORE
bias fails ``collide`` and ``candidates``, and a decoder that leaves stamp bit
0 uncorrected fails ``ecc``.

The bench was checked against a wrong reference: with the model scoring one
candidate too many, breaking ties towards the higher slot, rounding the
average down, never setting the collision flag, or taking the group of a kept
path from the descriptor, between 4 and 11 of the twelve runs fail.

ECO 1
-----

The locked testbench runs unchanged on the ECO 1 patched RTL, in sign-off's
bench and gate-level checks of the four ECO configurations, and on their
final netlists. Three checks of our own cover what the patch changes:

- An extra bench binds two checkers to the macros' and clock gates' models.
  Every rising edge at an SRAM clock pin or a register clock gate's output
  must come with a rising edge of ``clk``, a gate's output is never high while
  its clock is low, and in functional mode a gated SRAM pin has an edge in
  exactly the cycles in which its port's enable is high. Each checker counts
  the instances it is bound to, so a bind that matches nothing fails. The
  extra bench runs ``workload``, ``reset`` and ``backpressure``, and kills the
  mutants of the gates that the locked testbench lets pass (record "ECO 1:
  SRAM clock checks").
- ``make eco1-lockstep`` runs the twelve tests on release 1.0's RTL and on the
  patched RTL with the same seed, and compares every output port of the tile
  and of each partition in every cycle. All twelve agree (record "ECO 1:
  lockstep with release 1.0").
- The fault of review row E2 gates the replicas' write clocks by the ring's
  updates alone. Sign-off's fault check plants it and expects the ``reset``
  run to fail, which it does.

ECO 2
-----

ECO 2 makes each descriptor compare its flowlet gap with the threshold of the
FLOWLET value whose resolution gave its stamp. Its tests are added to a copy
of the testbench by ``eco/eco2_test.patch``. The sign-off bench holds twelve
runs at most, so the recovery configurations run them as an extra bench,
which sign-off's coverage and mutant checks run and which must pass there with
no mutant.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it covers
   * - ``flowlet_write``
     - On each partition, FLOWLET ``0x103E8`` (threshold 1000, resolution 1),
       a descriptor X of a fresh index, and 250 cycles later a FLOWLET write
       of ``0x80014`` (threshold 20, resolution 8) with its header at edge H
       and its data at H+1. W repeats X's tuple at H+1+k and R at W+15, for
       k from -3 to +10. W must keep X's path on the old value or take a new
       path on the new one, R must keep W's path if W took a new one, and W
       must use the old value for k of -2 or less. Every transfer is checked
       at its edge, and one line a partition shows where W takes the new
       value.
   * - ``score_write``
     - On each partition, a SCORE write between two values that pick
       different slots of a group with three valid slots, and a descriptor
       of a new flow at H+1+k for k from -3 to +10, in both directions. A
       mix of the two values' fields picks a third slot. W must use the old
       or the new value, and the old for k of -2 or less.

The model applies a register write at its data flit. Inside a test's window
the scoreboard checks each descriptor against the old and the new value, and
fails on a route write, notification or queue-depth load near it. For a
FLOWLET write it accepts either gap outcome and leaves the pair rule to the
test, because the model's stamps cannot follow a change of unit.

- ``make eco2-before`` runs ``flowlet_write`` on release 1.2's RTL, where it
  must fail. It misses k = 4 to 7 on ``u_part0``, 2 to 5 on ``u_part1``, 0 to
  3 on ``u_part2`` and -2 to +1 on ``u_part3``, in each case W and R both
  taking new paths, and at k = -2 on ``u_part3`` W uses the new value though
  accepted before the header.
- ``make eco2-bench`` runs both tests and the twelve others on the patched
  RTL. With the mend W takes the new FLOWLET from k = 8, 6, 4 and 2 on
  ``u_part0`` to ``u_part3``, and the new SCORE from k = 5, 3, 1 and -1.
- The base partition's configuration plants two faults: the threshold read
  from the register at the compare again, which fails ``flowlet_write`` at
  the same 16 cases, and the hop weights scored a cycle late, which fails
  ``score_write``.

Known limits
------------

- The model follows the design's choice where outcomes are free, so two
  choices that give the same decision fields are not told apart.
- Outside ``flowlet_write`` and ``score_write``, register writes to a
  partition are made only while it is idle. Those two runs write on one port
  of an otherwise idle tile, and check no edge after which the new value must
  be in force (16 cycles after the data flit by the interface specification).
  Their k ends at +10, and the latest partition takes the new FLOWLET at
  k = 8. A delay of all three SCORE fields together would still give one
  value a descriptor and passes ``score_write``; on ``u_part3`` the new SCORE
  is used from k = -1, one edge from the bound. INJECT is never written with
  descriptors in flight.
- A descriptor that waits in the south skid behind a stalled partition reads
  its tables and takes its stamp late. Where a port's ready was low near a
  descriptor, the model lets it see route, queue-depth and congestion updates
  up to two cycles later plus one for each cycle the ready was low after its
  acceptance. The bound rests on the plan's two-entry skid and a pipeline that
  never stalls, and is tighter than the interface specification's, which
  allows any value in force up to the decision's acceptance at the north pins.
- The bench checks no upper bound on a response, on the end of a route write
  (32 cycles in the interface specification) or on the readies' rise after a
  reset (263 or 264 cycles), and a run that stalls ends by the watchdog. The
  model lets a congestion read miss a notification accepted exactly 8 cycles
  before its header, one cycle more than the specification allows.
- The time-base hold after ``tbase_rst_n`` is taken to end within 48 cycles.
