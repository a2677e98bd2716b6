Sign-off 08: release 1.3, make signoff of both revisions
=========================================================

Release 1.3 applies the ECO 2 patch after the ECO 1 patch to a copy of release 1.0's RTL, adds the ECO 2
runs to a copy of the testbench, and lays both revisions of both levels out again with release 1.2's
recovery flow (record "ECO 2: a FLOWLET write in traffic"). ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran twice in one fresh clone beside the locked limits, on 15 cores:

- Run 1, at commit 458cd05, from an empty build folder. After 95 minutes both partitions had passed, the
  base tile was open only on its listed static-drop row, the further DRC draws of the partitions and the
  base tile had passed, and the shrunk tile had failed sign-off's DRC on one marker. The run was stopped
  there, before its hand-off, its SRAM clock and correlation checks and the shrunk tile's further draws.
  Memory in use on the machine, sampled every 30 s, peaked at 37 GB of 47.
- Run 2, at commit d22695d, in the same clone after the tile repair's fix. The content of every stage's
  inputs decided what was made again: the tiles' last repair, whose script had changed, and what follows
  from each tile's final layout. The base tile's final DEF came out byte for byte that of run 1, so its
  GDS, views and further DRC draws stood; the partitions' layouts and draws stood as well. The run ran the
  sign-off command on all four configurations again, every own check and ``make handoff``, which wrote
  release 1.3's views, and ended with exit code 0 after 69 minutes (1:09:07 by ``/usr/bin/time``, 10.7 GB peak resident in
  one process; memory in use on the machine peaked at 34 GB).

The lock check passed in every configuration of both runs.

Run 1: the shrunk tile's DRC
----------------------------

.. code-block:: text

   SIGNOFF FAIL rtr_tile_shrink_rec (not signed off): 28 passed; failed: drc; open: ir
   FAIL  drc          3 of 4 items passed, 1542 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (562.90, 26.05) in rtr_tile; stock blocks have none

The tile repair lists the nets whose M1 still crosses one of their own pins' horizontal bars after its
round. On this shrunk tile ``flow/common/v0_crossings.py`` read seven, two of them over a V0 of the cell:
``_00098_`` at ``_20819_/B`` (OR2x2, bar at 562.860, 26.046 um), the marker's spot, where the route
stepped from M2 down to the pin's bar and up again through a short M1 jog, and ``_04077_`` at
``_22802_/A`` (INVx1, bar at 542.826, 24.966 um). The repair now reads the crossings it leaves against
the kit's cell GDS and routes those over a V0 once more with M1 closed to wires, so that they reach their
pins by vias alone, and stops if one remains (commit d167ad5). In run 2 both nets were routed again from
M2 up, the router left no marker, no crossing over a V0 remained, and the flow's last reading of setup
and hold stayed +5.8 and +2.2 ps. The base tile's one crossing lies over no V0, so its repair made no
further route.

Verdicts of run 2
-----------------

.. code-block:: text

   SIGNOFF PASS rtr_part_rec: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink_rec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_tile_rec (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_shrink_rec (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   own checks missed, listed in signoff/pending: flat-timing-rec sram-clocks-rec correlation-rec
   own checks passed
   rtr_part_rec seed 2: PASS  drc          3 of 3 items passed, 2537 s
   rtr_part_rec seed 3: PASS  drc          3 of 3 items passed, 2606 s
   rtr_part_shrink_rec seed 2: PASS  drc          3 of 3 items passed, 2651 s
   rtr_part_shrink_rec seed 3: PASS  drc          3 of 3 items passed, 2544 s
   rtr_tile_rec seed 2: PASS  drc          3 of 3 items passed, 4246 s
   rtr_tile_rec seed 3: PASS  drc          3 of 3 items passed, 4269 s
   rtr_tile_shrink_rec seed 2: PASS  drc          3 of 3 items passed, 2869 s
   rtr_tile_shrink_rec seed 3: PASS  drc          3 of 3 items passed, 2828 s
   own checks passed

Both tiles are open only on the static-drop rows that ``signoff/pending`` lists as a fault of the command's
load model (reason 'tool:'), tried again in this run:

.. code-block:: text

   rtr_tile_rec         fail drop/VDD: 1.9239 % (at most 1), 13.5 mV at u_part2 (356.4, 89.64)
                        fail drop/VSS: 1.5159 % (at most 1), 10.6 mV at u_part0 (67.419, 89.767)
   rtr_tile_shrink_rec  fail drop/VDD: 2.252 % (at most 1), 15.8 mV at u_part2 (356.4, 83.7)
                        fail drop/VSS: 2.1257 % (at most 1), 14.9 mV at u_part0 (67.419, 84.198)

The own check that stands in (``make ir-partitions-rec``) passed on the same runs: 0.702% and 0.663% in the
base tile, 0.564% and 0.538% in the shrunk tile, each partition's own drop plus the tile's at its strap
crossings at most 0.504% and 0.521% of 3%. The base tile's own reading is the highest at a clock buffer of
the top (``clkbuf_7_2__f_clk``), where release 1.2's tile read 0.337%. Every other row of the four runs
passed, DRC's default draw on each tile included (199 of 992 and 186 of 930 windows, no violation).

Figures
-------

.. list-table:: Release 1.3 by sign-off 08, with release 1.2 (sign-off 07) in brackets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``rtr_part_rec``
     - ``rtr_part_shrink_rec``
     - ``rtr_tile_rec``
     - ``rtr_tile_shrink_rec``
   * - setup at SS, func (ps)
     - +42.0 (+54.6)
     - +53.7 (+21.5)
     - +41.0 (+45.1)
     - +35.9 (+27.6)
   * - hold at FF (ps)
     - +6.1 (+5.8)
     - +7.2 (+6.1)
     - +1.6 (+1.9)
     - +2.5 (+1.7)
   * - power at TT on the workload run (mW)
     - 54.95 (54.78)
     - 55.03 (54.92)
     - 233.31 (232.23)
     - 233.64 (233.62)
   * - placed cells (own cells at a tile)
     - 15,874 (15,730)
     - 16,062 (15,863)
     - 25,089 (24,931)
     - 24,981 (24,956)
   * - hold cells, goal 800 a partition, 1,520 a tile
     - 404 (430)
     - 557 (431)
     - 1,346 (699)
     - 894 (1,093)
   * - SLVT share, goal 9.0% a partition
     - 4.0% (4.8%)
     - 5.7% (7.8%)
     - 4.2% (3.0%)
     - 5.2% (4.2%)
   * - utilization (%)
     - 47.5 (47.2)
     - 53.1 (52.8)
     - 68.6
     - 67.2
   * - static drop, sign-off command (%)
     - 0.40 (0.40)
     - 0.42 (0.40)
     - 1.92 (1.92), listed
     - 2.25 (2.25), listed
   * - clock slew at TT (ps)
     - 30.3 (30.1)
     - 30.7 (31.2)
     - 26.0 (28.8)
     - 22.1 (24.3)
   * - port-register skew, worst corner (ps)
     - 14.3 (20.8)
     - 16.0 (15.2)
     - 22.5 (30.1)
     - 42.3 (26.0), listed
   * - mean clock arrival at SS, the command's clock latency (ps)
     - 208.3 (205.2)
     - 234.4 (209.6)
     - 425.5 (352.8)
     - 413.3 (440.9)
   * - wire length (um)
     - 168,762 (162,114)
     - 190,961 (191,326)
     - 647,449 (627,586)
     - 689,540 (690,570)
   * - mutants killed, control mutants
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 100%
     - 96.7%, 100%
   * - decisions a port a cycle, latency (cycles)
     - 1.0, 9
     - 1.0, 9
     - 1.0, 9
     - 1.0, 9

Hold cells, placed cells and SLVT share are counted by ``signoff/recovery_goals.py`` and
``signoff/slvt_share.py`` on the final DEFs. Every power figure is at or under release 1.1's of the same
level and revision (55.0, 55.3, 233.7 and 234.9 mW), the recovery goal; the base partition's 54.95 mW has
0.05 mW to spare. The tile's utilization is the sign-off command's, with the partitions as macros.

The shrunk tile's port registers spread 42.3 ps at SS (``u_congestion.lookup_sample[3]`` at 455.6 ps
against the mean of 413.3 ps over the command's 2,580 port registers, and the latest at every corner),
within the locked limit of 50 ps but over the plan's 30 ps. The base tile, which release 1.2 missed by
0.07 ps, reads 22.5 ps. Both are listed in ``signoff/pending`` as they stand (``port-skew-rtr_tile_shrink_rec``).

Own checks
----------

.. code-block:: text

   ECO 2 runs      flowlet_write and score_write pass on the RTL with both patches, with the twelve others;
                   flowlet_write fails on release 1.2's RTL (16 cases); the twelve runs agree port by port
                   with release 1.2's RTL in every cycle (12 of 12 SAME)
   equivalence     shrunk partition against the base recovery partition: EQUIVALENT
   recovery goals  partitions 15,874 and 16,062 placed cells (at most 17,000), 4.0% and 5.7% SLVT (9.0%),
                   404 and 557 hold cells (800); tiles 1,346 and 894 own hold cells (1,520): PASS
   floorplan       FLOORPLAN PASS at both levels of both revisions (47.5% and 53.1% utilization)
   flat timing     listed miss: base tile setup +30.2 ps at SS, hold +2.2 ps at FF, port registers within
                   23.6 ps, u_part1's registers 30.5 ps after the top's own (456.1 against 425.6 ps);
                   shrunk tile setup +35.1 ps, hold +2.5 ps, partitions within 4.2 ps of the top, port
                   registers within 42.7 ps; shift mode passes on both
   scan shift      every chain of both levels of both revisions, 0 bits wrong
   four-state      control outputs known for 400 cycles after reset, both levels and revisions
   SLVT share      4.0%, 4.2%, 5.7% and 5.2% of placed cells
   pin revisions   0 south, east and west pins moved, 0 added, 0 north pins out of order
   ir-partitions   as above, PASS
   SRAM clocks     listed miss: base partition 12 of 44 readings moved over 10 ps against release 1.0
                   (both replicas up to -28.9 ps, both route tables -13.5 ps at SS), shrunk 4 (+12.9 ps at
                   SS on the route tables)
   correlation     listed miss: shrunk tile 5 setup endpoints over +3 ps (table below)

Since the four partitions are one hardened block, the base tile's ``u_part1`` registers arriving 23 to 32
ps after those of the other three partitions means that the tile's tree brings ``clk`` to ``u_part1``'s pin
that much later. No attempt was made on the two tile-tree misses: the tile's tree is built anew by each
layout, and a mend means that tree built again and both tiles signed off again.

Correlation at the final stage
------------------------------

``make correlation-rec``, flow minus sign-off over the union of the 100 worst endpoints of each reading
(ps). A positive value reads better in the flow; the band allows at most +3 ps.

.. code-block:: text

   configuration        mode   check        endpoints  mean   median  least   most   over +3 ps
   rtr_part_rec         func   setup at SS  103        -2.6   -0.6    -11.8   +0.7   0
                        func   hold at FF   103        -0.2   +0.0    -9.1    +0.1   0
   rtr_part_shrink_rec  func   setup at SS  113        -4.6   -1.1    -27.4   +0.6   0
                        func   hold at FF   108        -0.3   -0.0    -4.2    +0.1   0
   rtr_tile_rec         func   setup at SS  101        -0.7   -0.1    -53.9   +1.5   0
                        func   hold at FF   104        -0.0   -0.0    -0.8    +0.7   0
                        shift  setup at SS  100        -0.3   -0.0    -6.7    +1.5   0
   rtr_tile_shrink_rec  func   setup at SS  105        -1.4   -0.5    -51.0   +5.9   5
                        func   hold at FF   103        +0.3   +0.3    -0.4    +1.2   0
                        shift  setup at SS  103        -1.3   -0.1    -51.0   +5.5   3

   rtr_tile_shrink_rec func setup: u_part2/qd_depth[445] flow +83.3 ps, sign-off +77.3 ps
   rtr_tile_shrink_rec func setup: u_part1/qd_depth[425] flow +67.9 ps, sign-off +62.4 ps
   rtr_tile_shrink_rec func setup: u_part3/qd_depth[306] flow +75.9 ps, sign-off +70.5 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[505] flow +81.0 ps, sign-off +75.8 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[176] flow +67.7 ps, sign-off +63.6 ps

The partitions' shift rows (not shown) have no endpoint over the band either. Every endpoint over the band is a setup end into a
partition's ``qd_depth`` pin with more than 60 ps of slack, on nets that the tile's last repair routed
again and that the flow's own extraction times. The flow's worst setup of the shrunk tile at SS reads
-1.0 ps on the same layout where sign-off reads +35.9 ps; no hold end reads more than 1.2 ps better in the
flow.

Hand-off
--------

``make handoff`` wrote release 1.3's four folders under ``build/handoff/1.3`` (23 files a partition and 24
a tile), each with a manifest that reads "Release 1.3, made from commit d22695d by make handoff". The run
record ``runs/signoff.csv``, which the sign-off runs rewrite with ``--record``, was the only changed file in
the clone, and the manifest's commit does not count it. The standalone constraints were checked against the
sign-off command's ``at_mean_arrival`` procedure in nine sessions a level (three corners, three modes), as
``make handoff`` does.

Pin crossings left
------------------

``flow/common/v0_crossings.py`` on run 2's final tiles, a reading and not a check:

.. code-block:: text

   rtr_tile_rec         1 crossing: desc2_data[136] at input465/A: no V0
   rtr_tile_shrink_rec  5 crossings (_07802_, _07804_, desc2_data[131], desc2_data[31], desc2_data[9]):
                        no V0 at any of them

Not checked
-----------

- Run 2 made only the stages whose inputs changed; the partitions' layouts and further DRC draws and the
  base tile's draws are run 1's, made by the same make rules from the same committed inputs.
- DRC runs on windows drawn from each die; how much of each die the three draws cover together is not
  known. The crossings that the repair leaves over no V0 are not rerouted.
- Each level was not proved against release 1.2's final netlist: release 1.2's build is not on this
  machine. The partition's function changed by design, and the tile's RTL did not.
- The tile-tree misses above were not attempted.
