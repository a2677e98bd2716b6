Sign-off 04: make signoff of both revisions from a clean checkout
=================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit c3c13ba, beside the
locked limits, with an empty build folder. It built both revisions from the RTL, ran the sign-off command
on all four configurations, the project's own checks and ``make handoff``. The whole run took 121 minutes.
``--record`` wrote the figures of every run to ``runs/signoff.csv``, which was committed from it, so the
record check was not compared in this run.

The rebuilt base partition is bit for bit the layout of partition run 17 in the working build (the same
``6_final.def``), and the tiles' sign-off figures equal those of the quick runs on tile run 19.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN rtr_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL rtr_tile_shrink (not signed off): 28 passed; failed: frozen; open: ir; not applicable: antenna, rebuilt, faults, record
   own checks passed
   make signoff failed: signoff-tile-shrink

The base tile is open only on the static-drop row that ``signoff/pending`` lists as a fault of the command's
load model:

.. code-block:: text

   fail drop/VDD: 3.6284 % (at most 1), 25.4 mV at u_part2 (356.4, 89.64)
   fail drop/VSS: 2.8589 % (at most 1), 20 mV at u_part0 (67.419, 89.767)

Our own check ``make ir-partitions`` passed at both revisions in the same run (figures below).

The shrunk tile failed its frozen check on logic:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 396 s
         fail logic: 424 changes: u_config.cfg_rsp_data[0] (its logic differs from
         u_config.u_response_gate.u_icg.GCLK on), ...

Repair on the tile may rebuild cones of logic, and it rebuilt different ones in the two layouts: the base
tile's netlist holds 130 references to rebuilt cells (``remap*``), the shrunk tile's 38. The shrunk
partition, whose repair keeps the logic, passed the same check. The fix that followed is described under
Tile run 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtr_part
     - rtr_part_shrink
     - rtr_tile
     - rtr_tile_shrink
   * - setup slack at SS (ps)
     - +110.7
     - +70.9
     - +36.5
     - +31.7
   * - hold slack at FF (ps)
     - +5.9
     - +10.2
     - +7.1
     - +0.1
   * - die area (um2)
     - 15,084
     - 13,519
     - 95,941
     - 88,587
   * - utilization
     - 48.5%
     - 54.6%
     - 68.7%
     - 67.3%
   * - placed cells
     - 18,409
     - 18,956
     - 26,765
     - 26,447
   * - clock slew at TT (ps)
     - 31.0
     - 33.3
     - 26.3
     - 23.1
   * - port-register skew (ps)
     - 18.1
     - 16.8
     - 17.9
     - 23.5
   * - power (mW)
     - 103.6
     - 103.9
     - 432.1
     - 433.2
   * - static drop, sign-off command
     - 0.64%
     - 0.64%
     - 3.63% (listed)
     - 4.25% (listed)
   * - DRC and router markers
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - mutants killed, control mutants
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 93.3%, 100%
     - 93.3%, 100%

Own checks
----------

Every own check passed, on both revisions:

.. code-block:: text

   equivalence      shrunk final netlist against the base's, and each against the RTL: 3 x EQUIVALENT (exit 0)
   floorplan        utilization 48.5% (base) and 54.6% (shrunk) of the core, channels 10.37 um,
                    tile chains of 428 or 429 own flops, no chain end on a synchronizer's first stage
   flat timing      base: setup +118.2 ps at SS, hold +7.7 ps at FF, partitions within 15 ps of the
                    top's mean at SS, port registers within 13.9 ps (SS) and 16.0 ps (FF) of their mean
   scan shift       4 chains of 891 or 892 in the partition, 16 chains of 1,319 to 1,321 in the tile
   four-state       control outputs known for 400 cycles after reset at both levels
   SLVT share       at most 35%, at every level of both revisions
   pin revisions    0 south, east and west pins moved or changed, 0 added, 0 north pins out of order
   ir-partitions    base: tile 0.70% VDD and 0.66% VSS, partition and tile at most 0.82% of 3%
                    shrunk: tile 0.63% VDD and 0.58% VSS, partition and tile at most 0.83% of 3%

``make handoff`` then wrote all four hand-off folders with their manifests (22 and 23 files a level).

Tile run 20
-----------

After this run the tile's place hook keeps the synthesized logic through every repair (a67d4ed), as the
shrunk partition's does, and both tiles were laid out again on the partitions of this run (tile run 20, in a
checkout of a67d4ed whose partition layouts, GDS and sign-off runs are this run's, byte for byte in the
DEFs). Neither tile netlist holds a rebuilt cell any more. The shrunk tile's frozen check then passes:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 315 s

Whole sign-off runs of both tiles of run 20 (``--record``, so the record check was not compared) gave:

.. code-block:: text

   SIGNOFF OPEN rtr_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL rtr_tile_shrink (not signed off): 27 passed; failed: frozen; open: ir; not applicable: lock, antenna, rebuilt, faults, record

In the shrunk tile's whole run, which read the pending list of a67d4ed, the frozen check failed only on the
row that this run had listed (``fail pending/logic: nothing fails under the pending row
rtr_tile_shrink:frozen:logic: remove the row``), and its logic item passed. The row was taken out, and the
frozen check alone, run again on the same layouts with that list, passed (above).

The checkout lay outside the project's folder, so the lock check had no locked limits beside it and was
not applicable. Figures of run 20, base and shrunk: setup at SS +34.7 ps and +33.6 ps, hold at FF +6.7 ps
and +7.0 ps, placed cells 26,091 and 26,327, clock slew 25.1 and 25.4 ps, port-register skew 16.0 and
15.4 ps, DRC and router markers 0, and the command's drop 3.63%/2.86% and 4.25%/4.01% (listed).
``runs/signoff.csv`` holds these runs' tile figures.

Run 20 holds 2,416 hold cells in the tile, against 3,065 in run 19. The own checks that read layouts alone
passed on run 20 (floorplan at both revisions, SLVT share, pin revisions and the north pin map, unchanged).
The checks on the sign-off outputs passed too: flat timing in both modes at SS and FF (hold at FF +6.7 ps
base and +7.0 ps shrunk, port registers within 15.9 and 15.5 ps of their mean), the scan shift and
four-state simulations at both levels of both revisions, and ``make ir-partitions`` (tile 0.71% VDD and
0.67% VSS base, 0.53% and 0.50% shrunk, partition plus tile at most 0.82% and 0.83% of 3%). ``make handoff`` was not run again, and no ``make signoff`` from a clean checkout has been made at
a67d4ed or later.

Not checked
-----------

The shrunk tile's hold at FF is met with 0.07 ps to spare. The static drop of the tiles rests on our own
check. DRC covers the windows that the deck draws (``drc_seeds.rst`` adds two seeds a level).
