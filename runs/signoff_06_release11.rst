Sign-off 06: release 1.1, make signoff of release 1.0 and ECO 1 at both revisions from a clean checkout
========================================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 05af51e beside the locked
limits, with an empty build folder. It built both revisions of release 1.0 from the RTL, synthesized the
ECO 1 patched RTL, ran the ECO stages on the routed release databases (each after the release sign-off run
whose extraction it reads), ran the sign-off command (1.6d) on all eight configurations, the project's own
checks of release 1.0 and of ECO 1, and ``make handoff``, which writes release 1.1's views. It ended with
exit code 0 after 13,719 s (229 minutes) on 15 cores. The lock check passed in every configuration.

All eight final DEFs are byte for byte those of the earlier runs: release 1.0's four those of sign-off 05,
and ECO 1's four those of the records "ECO 1 on the partition", "ECO 1 on the tile" and "ECO 1 sign-off".
The GDS files differ from those runs' in their bytes; their cells and wires were compared with the database
by the sign-off command's ``drc`` and ``lvs`` checks, which passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtr_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN rtr_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_shrink (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_shrink_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   own checks passed

The four tiles are open only on the static-drop rows that ``signoff/pending`` lists as a fault of the
command's load model (reason 'tool:'), tried again in this run with the same result:

.. code-block:: text

   rtr_tile              fail drop/VDD: 3.6284 % (at most 1), 25.4 mV at u_part2 (356.4, 89.64)
                         fail drop/VSS: 2.8589 % (at most 1), 20 mV at u_part0 (67.419, 89.767)
   rtr_tile_shrink       fail drop/VDD: 4.2507 % (at most 1), 29.8 mV at u_part2 (356.4, 83.7)
                         fail drop/VSS: 4.0123 % (at most 1), 28.1 mV at u_part0 (67.419, 84.198)
   rtr_tile_eco1         fail drop/VDD: 1.9274 % (at most 1), 13.5 mV at u_part2 (356.4, 89.64)
                         fail drop/VSS: 1.5187 % (at most 1), 10.6 mV at u_part0 (67.419, 89.767)
   rtr_tile_shrink_eco1  fail drop/VDD: 2.2633 % (at most 1), 15.8 mV at u_part2 (356.4, 83.7)
                         fail drop/VSS: 2.1363 % (at most 1), 15 mV at u_part0 (67.419, 84.198)

Every other row of the eight runs passed. The frozen checks of the ECO configurations passed (ports, pins,
pin order, outline and placement, with the removed buffers excepted), as did the shrunk release levels'
(ports, logic, pin order).

Figures
-------

.. list-table:: Release 1.0 / ECO 1 (release 1.1), by sign-off in this run
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - rtr_part
     - rtr_part_shrink
     - rtr_tile
     - rtr_tile_shrink
   * - setup slack at SS (ps)
     - +110.7 / +107.6
     - +70.9 / +70.4
     - +34.7 / +43.1
     - +33.6 / +61.0
   * - hold slack at FF (ps)
     - +5.9 / +7.1
     - +10.2 / +8.9
     - +6.7 / +6.7
     - +7.0 / +5.9
   * - power at TT on the workload run (mW)
     - 103.6 / 55.0
     - 103.9 / 55.3
     - 432.1 / 233.7
     - 433.2 / 234.9
   * - static drop, sign-off command, worse rail
     - 0.64% / 0.40%
     - 0.64% / 0.41%
     - 3.63% / 1.93% (listed)
     - 4.25% / 2.26% (listed)
   * - clock slew at TT (ps)
     - 31.0 / 31.1
     - 33.3 / 33.5
     - 25.1 / 25.1
     - 25.4 / 25.4
   * - port-register skew, worst corner (ps)
     - 18.1 / 21.6
     - 16.8 / 17.3
     - 16.0 / 16.9
     - 15.4 / 15.4
   * - die area (um2)
     - 15,084
     - 13,519
     - 95,941
     - 88,587
   * - utilization
     - 48.5% / 48.5%
     - 54.6% / 54.6%
     - no target at the top
     - no target at the top
   * - synthesized cells
     - 12,836 / 12,846
     - 12,836 / 12,846
     - 16,368 / 16,392
     - 16,368 / 16,392
   * - mutants killed, control mutants
     - 96.7%, 95.0% / 96.7%, 95.0%
     - 96.7%, 95.0% / 96.7%, 95.0%
     - 93.3%, 100% / 96.7%, 100%
     - 93.3%, 100% / 96.7%, 100%
   * - lines and branches covered
     - 100%, 100% both
     - 100%, 100% both
     - 99.7%, 97.7% both
     - 99.7%, 97.7% both

The power goals of the ECO configurations (70 mW a partition, 300 mW a tile) passed in all four runs. Every
power figure includes the 3 mW per SRAM that the sign-off command adds to each macro's own power.

The ECO partitions' runs now carry both extra-bench checkers (SRAM clocks and register clock gates) and the
``backpressure`` run; their mutant figures are unchanged, with the same two survivors as release 1.0's
partition (bank 6's read enable also raised for a read of bank 7, and bit 20 of the NEW counter stuck at 0;
"Clarion-RTR verification", Results).

Record file
-----------

``--record`` wrote the figures of every run to ``runs/signoff.csv``. It differed from the file committed at
05af51e in one value: ``rtr_tile_eco1,synth_cells`` reads 16,392 where the committed file held 16,408. The
committed row came from the base ECO tile's earlier whole run, made before the tile's patched RTL took its
final form, while the shrunk ECO tile's committed row already read 16,392. The file that this run wrote is
the one committed with this record.

Own checks
----------

Every own check passed, on both revisions of both releases:

.. code-block:: text

   equivalence      release 1.0: shrunk final netlist against the base's, and each against the RTL;
                    ECO 1: base ECO final netlist against the patched RTL, shrunk ECO against base ECO
                    and against the patched RTL: 6 x EQUIVALENT (exit 0)
   floorplan        48.5% (base) and 54.6% (shrunk) of the core, FLOORPLAN PASS at both levels of both
                    revisions of both releases
   flat timing      1.0 base +123.9 / +6.7 ps, shrunk +116.7 / +7.0 ps (setup at SS / hold at FF)
                    1.1 base +109.0 / +6.7 ps, shrunk +110.4 / +5.9 ps; partitions' mean arrival within
                    15.8 ps (SS) and 11.3 ps (FF) of the port registers' mean (shrunk 14.0 and 9.0 ps),
                    port registers within 16.1 and 15.9 ps of it (shrunk 15.2 and 15.5 ps)
   scan shift       4 chains of 891 or 892 in the partition, 16 of 1,319 to 1,321 in the tile, 0 bits
                    wrong, at both revisions of both releases
   four-state       control outputs known for 400 cycles after reset at both levels, revisions, releases
   SLVT share       1.0: 18.0%, 4.2%, 17.7%, 6.5%; 1.1: 18.1%, 4.2%, 17.8%, 6.5% of placed cells
   pin revisions    0 south, east and west pins moved or changed, 0 added, 0 north pins out of order,
                    for both releases
   ir-partitions    1.0: tile 0.709% VDD and 0.669% VSS (shrunk 0.530% and 0.499%)
                    1.1: tile 0.701% VDD and 0.665% VSS, partition and tile at most 0.504% of 3%
                    (shrunk 0.523% and 0.495%, at most 0.511%)

Hand-off
--------

``make handoff`` wrote release 1.1's four folders under ``build/handoff/1.1`` (23 files at each partition and 24 at each tile), each with a
manifest that reads "Release 1.1, made from commit 05af51e". The standalone constraints were checked against
the sign-off command's ``at_mean_arrival`` procedure at every corner and mode, as ``make handoff`` does. The record file above was
copied out of the clone and set back to the committed one before the hand-off step began, so that the
checkout was unmodified when the manifests were written.

Not checked
-----------

- The tiles' static drop rests on our own check, as for release 1.0: the sign-off command draws each
  partition's power along one row of its straps.
- DRC covers the windows that the deck draws. The extra seeds of the records "DRC with further seeds" and
  "ECO 1: DRC with further seeds" ran on these same layouts (identical DEFs) and were all clean; how much of
  each die the draws cover together is not known.
- The SRAM clock arrival table (``make sram-clocks-*``) and the ECO duty and lockstep runs are not part of
  ``make signoff`` and were not run again here; they stand in their own records on identical layouts and
  the same patched RTL.
