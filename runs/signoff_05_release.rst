Sign-off 05: release 1.0, make signoff of both revisions from a clean checkout
==============================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 292d4ed beside the locked
limits, with an empty build folder. It built both revisions from the RTL, ran the sign-off command (1.6d)
on all four configurations, the project's own checks and ``make handoff``, and ended with exit code 0 after
7,927 s (132 minutes). The lock check passed in every configuration. ``--record`` wrote the figures of every
run to ``runs/signoff.csv``; the file it wrote is identical to the one committed at 292d4ed, so the record
check was not compared and the committed file stands.

All four final DEFs are byte for byte those of partition run 17 and tile run 20 (``signoff_04_release.rst``),
and the figures below equal those of the whole runs on tile run 20.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN rtr_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_shrink (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   own checks passed

Both tiles are open only on the static-drop row that ``signoff/pending`` lists as a fault of the command's
load model, tried again in this run with the same result:

.. code-block:: text

   rtr_tile         fail drop/VDD: 3.6284 % (at most 1), 25.4 mV at u_part2 (356.4, 89.64)
                    fail drop/VSS: 2.8589 % (at most 1), 20 mV at u_part0 (67.419, 89.767)
   rtr_tile_shrink  fail drop/VDD: 4.2507 % (at most 1), 29.8 mV at u_part2 (356.4, 83.7)
                    fail drop/VSS: 4.0123 % (at most 1), 28.1 mV at u_part0 (67.419, 84.198)

The shrunk tile's frozen check passed (3 of 3 items, 475 s), as did the shrunk partition's (3 of 3, 143 s).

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
     - +34.7
     - +33.6
   * - hold slack at FF (ps)
     - +5.9
     - +10.2
     - +6.7
     - +7.0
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
     - 26,091
     - 26,327
   * - clock slew at TT (ps)
     - 31.0
     - 33.3
     - 25.1
     - 25.4
   * - port-register skew (ps)
     - 18.1
     - 16.8
     - 16.0
     - 15.4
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
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.7%, 97.7%
     - 99.7%, 97.7%

Own checks
----------

Every own check passed, on both revisions:

.. code-block:: text

   equivalence      shrunk final netlist against the base's, and each against the RTL: 3 x EQUIVALENT (exit 0)
   floorplan        utilization 48.5% (base) and 54.6% (shrunk) of the core, channels 10.37 um,
                    partitions in one row in R0, scan chains balanced, FLOORPLAN PASS at both levels
                    of both revisions
   flat timing      base: setup +123.9 ps at SS, hold +6.7 ps at FF; partitions' mean arrival within
                    17.4 ps (SS) and 12.1 ps (FF) of the port registers' mean, port registers within
                    12.3 ps (SS) and 15.9 ps (FF) of it
                    shrunk: setup +116.7 ps, hold +7.0 ps; partitions within 12.8 and 9.4 ps,
                    port registers within 12.7 and 15.5 ps
   scan shift       4 chains of 891 or 892 in the partition, 16 chains of 1,319 to 1,321 in the tile,
                    0 bits wrong, at both revisions
   four-state       control outputs known for 400 cycles after reset at both levels of both revisions
   SLVT share       18.0%, 4.2%, 17.7% and 6.5% of placed cells, at most 35%
   pin revisions    0 south, east and west pins moved or changed, 0 added, 0 north pins out of order
   ir-partitions    base: tile 0.709% VDD and 0.669% VSS, partition and tile at most 0.823% of 3%
                    shrunk: tile 0.530% VDD and 0.499% VSS, partition and tile at most 0.833% of 3%

``make north-pin-map`` on the two tiles of this run wrote ``doc/north_pins.rst`` unchanged (392 north pins
in the same order).

Hand-off
--------

``make handoff`` wrote all four hand-off folders (22 files at the partition and 23 at the tile, with their
manifests). During the run, ``doc/layout_tile.png`` was drawn again in the clone from this run's tile
(``make picture-tile``), which left the checkout modified, and the manifests read ``292d4ed-dirty``. The
picture was set back to the committed one and ``make handoff`` ran again on the same build: it rebuilt
nothing and wrote the four manifests as made from commit 292d4ed. The new picture is the one committed with
this record.

The tile views' insertion of ``clk`` at the port registers (mean, in ps): base 395.0 at SS, 300.1 at TT and
246.6 at FF; shrunk 387.6, 294.9 and 242.5.

Not checked
-----------

The static drop of the tiles rests on our own check. DRC covers the windows that the deck draws;
``drc_seeds.rst`` adds two seeds at each base level and one at each shrunk level on these layouts, all
clean. The tile's hold cells (2,416) are 21%
fewer than before the closure work, not half.
