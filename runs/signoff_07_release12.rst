Sign-off 07: release 1.2, make signoff of both revisions from a clean checkout
==============================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 586e549 beside the locked
limits, with an empty build folder. ``make signoff`` now signs off release 1.2 by default. The run applied
the ECO 1 patch to a copy of the RTL, synthesized it, laid out both revisions of the partition and of the
tile with the recovery flow (the plan's section Recovery: a layout timed as sign-off times it), read each
routed layout's extraction from the sign-off command, ran each level's last repair on it, ran the sign-off
command (1.6d) on the four recovery configurations, every own check of release 1.2 and ``make handoff``,
which wrote release 1.2's views. It ended with exit code 0 after 10,115 s (169 minutes) on 15
cores (``/usr/bin/time``: 2:48:34 wall, 10.1 GB peak resident in one process; memory in use on the machine,
sampled every 30 s, peaked at 35 GB of 47), within the five hours allowed. The lock check passed in every configuration.

The further DRC draws (two seeds a configuration) ran at low priority beside the layouts and sign-off runs,
each starting once the layouts that it reads existed, as ``make signoff`` now schedules them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtr_part_rec: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink_rec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_tile_rec (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_shrink_rec (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   own checks missed, listed in signoff/pending: sram-clocks-rec correlation-rec
   own checks passed
   rtr_part_rec seed 2: PASS  drc          3 of 3 items passed, 4464 s
   rtr_part_rec seed 3: PASS  drc          3 of 3 items passed, 4488 s
   rtr_part_shrink_rec seed 2: PASS  drc          3 of 3 items passed, 4517 s
   rtr_part_shrink_rec seed 3: PASS  drc          3 of 3 items passed, 4471 s
   rtr_tile_rec seed 2: PASS  drc          3 of 3 items passed, 6681 s
   rtr_tile_rec seed 3: PASS  drc          3 of 3 items passed, 6652 s
   rtr_tile_shrink_rec seed 2: PASS  drc          3 of 3 items passed, 4578 s
   rtr_tile_shrink_rec seed 3: PASS  drc          3 of 3 items passed, 4531 s
   own checks passed

Both tiles are open only on the static-drop rows that ``signoff/pending`` lists as a fault of the command's
load model (reason 'tool:'), tried again in this run:

.. code-block:: text

   rtr_tile_rec         fail drop/VDD: 1.9181 % (at most 1), 13.4 mV at u_part2 (356.4, 89.64)
                        fail drop/VSS: 1.5113 % (at most 1), 10.6 mV at u_part0 (67.419, 89.767)
   rtr_tile_shrink_rec  fail drop/VDD: 2.2476 % (at most 1), 15.7 mV at u_part2 (356.4, 83.7)
                        fail drop/VSS: 2.1216 % (at most 1), 14.9 mV at u_part0 (67.419, 84.198)

The own check that stands in (``make ir-partitions-rec``) passed on the same runs: 0.337% and 0.319% in the
base tile, 0.403% and 0.436% in the shrunk tile, each partition's own drop plus the tile's at its strap
crossings at most 0.504% and 0.508% of 3%. Every other row of the four runs passed, DRC's default draw on
each tile included (199 of 992 and 186 of 930 windows, no violation).

Each final DEF of the run is byte for byte the one that the working build made from the same scripts before
the run (compared by checksum), though the working build laid the tiles out on 6 threads and this run on 8.

Figures
-------

.. list-table:: Release 1.2 by sign-off 07, with release 1.1 (sign-off 06) in brackets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``rtr_part_rec``
     - ``rtr_part_shrink_rec``
     - ``rtr_tile_rec``
     - ``rtr_tile_shrink_rec``
   * - setup at SS, func (ps)
     - +54.6 (+107.6)
     - +21.5 (+70.4)
     - +45.1 (+43.1)
     - +27.6 (+61.0)
   * - hold at FF (ps)
     - +5.8 (+7.1)
     - +6.1 (+8.9)
     - +1.9 (+6.7)
     - +1.7 (+5.9)
   * - power at TT on the workload run (mW)
     - 54.78 (55.0)
     - 54.92 (55.3)
     - 232.23 (233.7)
     - 233.62 (234.9)
   * - placed cells (own cells at a tile)
     - 15,730 (18,422)
     - 15,863 (18,969)
     - 24,931 (26,091)
     - 24,956 (26,327)
   * - hold cells, goal 800 a partition, 1,520 a tile
     - 430 (1,606)
     - 431 (1,892)
     - 699 (2,416)
     - 1,093 (2,557)
   * - SLVT share, goal 9.0% a partition
     - 4.8% (18.1%)
     - 7.8% (17.8%)
     - 3.0% (4.2%)
     - 4.2% (6.5%)
   * - utilization (%)
     - 47.2 (48.5)
     - 52.8 (54.6)
     - 68.6
     - 67.2
   * - static drop, sign-off command (%)
     - 0.40 (0.40)
     - 0.40 (0.41)
     - 1.92 (1.93), listed
     - 2.25 (2.26), listed
   * - clock slew at TT (ps)
     - 30.1 (31.1)
     - 31.2 (33.5)
     - 28.8 (25.1)
     - 24.3 (25.4)
   * - port-register skew, worst corner (ps)
     - 20.8 (21.6)
     - 15.2 (17.3)
     - 30.1 (16.9)
     - 26.0 (15.4)
   * - mean clock arrival at SS, the command's clock latency (ps)
     - 205.2
     - 209.6
     - 352.8
     - 440.9
   * - wire length (um)
     - 162,114
     - 191,326
     - 627,586
     - 690,570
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
``signoff/slvt_share.py`` on the final DEFs (release 1.1's on the DEFs that record "Release 1.2: releases 1.0
and 1.1 rebuilt" found identical to sign-off 06's; the same script on release 1.0's and 1.1's DEFs reports
every goal missed, which is its run on a bad input). The tile's utilization is the sign-off command's, with
the partitions as macros; the plan's utilization targets are the partitions'.

The base tile's port-register skew reads 30.07 ps at SS (u_congestion.lookup_slot[0] at 382.9 ps against the
mean of 352.8 ps over the command's 2,584 port registers). That passes the locked limit of 50 ps but is 0.07
ps over the plan's 30 ps target; the own flat-timing check, which takes 4,110 port registers, reads 27.8 ps
and passes. The miss is listed in ``signoff/pending`` (``port-skew-rtr_tile_rec``).

Own checks
----------

.. code-block:: text

   equivalence     shrunk partition against the base recovery partition: EQUIVALENT
   recovery goals  partitions 15,730 and 15,863 placed cells (at most 17,000), 4.8% and 7.8% SLVT (9.0%),
                   430 and 431 hold cells (800); tiles 699 and 1,093 own hold cells (1,520): PASS
   floorplan       FLOORPLAN PASS at both levels of both revisions (47.2% and 52.8% utilization)
   flat timing     base: setup +50.8 ps at SS, hold +1.9 ps at FF, port registers within 27.8 ps;
                   shrunk: setup +20.7 ps, hold +2.2 ps, port registers within 24.3 ps; both modes PASS
   scan shift      every chain of both levels of both revisions, 0 bits wrong
   four-state      control outputs known for 400 cycles after reset, both levels and revisions
   SLVT share      4.8%, 3.0%, 7.8% and 4.2% of placed cells
   pin revisions   0 south, east and west pins moved, 0 added, 0 north pins out of order
   ir-partitions   base tile 0.337% and 0.319%, shrunk 0.403% and 0.436%; partition plus tile at most
                   0.504% and 0.508% of 3%
   SRAM clocks     listed miss: base partition 18 of 22 pins moved over 10 ps against release 1.0
                   (-29.8 ps at SS on replica 1), shrunk 2 (+11.7 ps at SS on bank 7)
   correlation     listed miss: base tile 1 endpoint, shrunk tile 6, over +3 ps (table below)
   DRC draws       seeds 2 and 3 on each of the four final layouts, PASS with 0 violations (36 of 168 and
                   36 of 154 windows a partition draw, 199 of 992 and 186 of 930 a tile draw; 74 to 111
                   minutes each at low priority)

The SRAM clock offsets are those of the working build, since the partitions are the same DEFs; every slew
at an SRAM clock pin is within the view's limit, and sign-off's setup and hold pass at every SRAM pin.

Correlation at the final stage
------------------------------

``make correlation-rec``, flow minus sign-off over the union of the 100 worst endpoints of each reading
(ps). A positive value reads better in the flow; the band allows at most +3 ps.

.. code-block:: text

   configuration        mode   check        endpoints  mean   median  least   most   over +3 ps
   rtr_part_rec         func   setup at SS  104        -3.5   -0.6    -26.9   +0.0   0
                        func   hold at FF   102        -0.1   +0.0    -3.9    +0.1   0
                        shift  setup at SS  104        -3.5   -0.6    -26.9   +0.0   0
                        shift  hold at FF   102        -0.1   +0.0    -3.9    +0.1   0
   rtr_part_shrink_rec  func   setup at SS  113        -4.4   -0.6    -24.5   +1.3   0
                        func   hold at FF   102        -0.1   -0.0    -3.9    +0.1   0
                        shift  setup at SS  113        -4.3   -0.6    -24.5   +1.3   0
                        shift  hold at FF   102        -0.1   -0.0    -3.9    +0.1   0
   rtr_tile_rec         func   setup at SS  103        -1.1   +0.5    -43.1   +6.3   1
                        func   hold at FF   119        -0.4   -0.0    -4.0    +0.5   0
                        shift  setup at SS  103        -0.8   +0.0    -14.0   +1.2   0
                        shift  hold at FF   119        -0.4   -0.0    -4.0    +0.5   0
   rtr_tile_shrink_rec  func   setup at SS  111        -2.0   -0.8    -40.7   +8.7   6
                        func   hold at FF   118        -0.0   +0.0    -1.2    +1.5   0
                        shift  setup at SS  103        -1.3   -0.0    -40.7   +8.7   3
                        shift  hold at FF   118        -0.0   +0.0    -1.2    +1.5   0

   rtr_tile_rec func setup: u_qd_east.depth_out[405]$_DFF_P_/D flow +112.3 ps, sign-off +106.0 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[140] flow +120.2 ps, sign-off +111.4 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[269] flow +122.8 ps, sign-off +116.9 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[316] flow +117.6 ps, sign-off +112.6 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[296] flow +119.3 ps, sign-off +114.8 ps
   rtr_tile_shrink_rec func setup: u_part1/qd_depth[506] flow +120.7 ps, sign-off +116.6 ps
   rtr_tile_shrink_rec func setup: u_part2/qd_depth[32] flow +116.2 ps, sign-off +112.3 ps

Every endpoint over the band is a setup end with more than 100 ps of slack, on nets that the tile's last
repair routed again and that the flow's own extraction times; no hold end reads more than 1.5 ps better in
the flow. The pessimism left in the flow is given by the mean and least columns: setup at SS 1 to 4 ps
(mean) and up to 43 ps below sign-off, hold at FF 0.0 to 0.4 ps below. Release 1.0's flow read setup 156
ps and hold 34 ps below sign-off (mean, record "Timer correlation").

Equivalence against release 1.1
-------------------------------

Each level was proved once against release 1.1's final netlist of the same level by the sign-off command's
``equiv`` with ``SYNTH`` set to it. The partition's proof is in record "Release 1.2 layouts in the working
build" (same final DEF). The tiles', run on the final DEFs of this run:

.. code-block:: text

   signoff run signoff/rtr_tile_rec.toml -D SYNTH=<release 1.1 tile>/views/rtr_tile.v --only equiv
   PASS  equiv        6 of 6 items passed, 78 s
         459 of 459 outputs, 6855 registers' next states, 6852 clocks and edges, 6852 resets and sets,
         3302 macro inputs proved equal
         note: compared only with scan_en = 0, u_part*/scan_in* = 0
         note: outputs not compared: scan_out[0] to scan_out[15]
   signoff run signoff/rtr_tile_shrink_rec.toml -D SYNTH=<release 1.1 shrunk tile>/views/rtr_tile.v --only equiv
   PASS  equiv        6 of 6 items passed, 70 s (the same counts)

The command compares with scan enable held at 0 and leaves the scan outputs out; the chains are checked by
the own scan-shift simulation of each final netlist.

Hand-off
--------

``make handoff`` wrote release 1.2's four folders under ``build/handoff/1.2``, each with a manifest that
reads "Release 1.2, made from commit 586e549". The run record ``runs/signoff.csv``, which the sign-off runs
rewrite with ``--record``, was the only changed file in the clone when the manifests were written, and the
manifest's commit does not count it. The standalone constraints were checked against the sign-off command's
``at_mean_arrival`` procedure at every corner and mode, as ``make handoff`` does.

Pin crossings left
------------------

The tile's last repair lists the nets whose M1 still crosses one of their own pins' horizontal bars after
its round (``reports/6_1_repair_crossings.txt``): three on each tile, against 13 and 23 in the routed tiles
before it. ``flow/common/v0_crossings.py`` reads each crossing against the cell's V0 shapes in the kit's
cell GDS, a reading and not a check. On the first shrunk tile's routed layout it reads 23 crossings, 6 of
them over a V0, net62 among them, whose crossing was the V0.M1.AUX.3 marker of that tile's sign-off run.
On this run's final tiles:

.. code-block:: text

   rtr_tile_rec         _13016_ at _22511_/Y: no V0; _13018_ at _22513_/Y: no V0;
                        desc3_data[14] at input657/A: at a V0 edge (and no V0 at a second bar)
   rtr_tile_shrink_rec  _00277_ at _20247_/A1: at a V0 edge; _11303_ at _20833_/Y: no V0;
                        _02128_ at _18965_/A (INVx1, bar at 406.260, 26.046 um): over V0

The shrunk tile's ``_02128_`` runs its M1 over that pin's V0, the pattern of the first shrunk tile's marker.
The sign-off command's DRC draws judge it only where they sample that spot: none of the shrunk tile's three draws (its sign-off run's and seeds 2 and 3) reported a
violation. Whether a draw covered that spot is not known.

Earlier releases
----------------

The commits of this release after record "Release 1.2: releases 1.0 and 1.1 rebuilt" change the release 1.2
target of the Makefile, the recovery make rules and scripts, the own checks' runner (a listed check that
passes is named as stale), the DRC draws of release 1.2 and the hand-off manifest's commit name, and add two
scripts of release 1.2's tile repair. None of them is an input of a stage of release 1.0 or 1.1, so their
final DEFs and netlists stand as recorded there; they were not rebuilt again.

Not checked
-----------

- DRC runs on windows drawn from each die; how much of each die the three draws cover together is not known.
- The tile's last repair does not route the nets that still cross their pins a second time: a trial that did
  so with another router seed left three nets open on the base tile that three mends did not close.
