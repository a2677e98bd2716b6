ECO 1 sign-off: the four ECO configurations on the release build
================================================================

Each ECO configuration had a whole sign-off run through its make target, with ``--record``, on a build
folder that holds release 1.0's complete build (the output of sign-off 05) and the ECO stages that make ran
on it:

.. code-block:: text

   make signoff-part-eco1 THREADS=8 SIGNOFF_ARGS=--record          build/rtr_part_eco1/so
   make signoff-part-shrink-eco1 THREADS=8 SIGNOFF_ARGS=--record   build/rtr_part_shrink_eco1/so
   make signoff-tile-eco1 THREADS=8 SIGNOFF_ARGS=--record          build/rtr_tile_eco1/so
   make signoff-tile-shrink-eco1 THREADS=8 SIGNOFF_ARGS=--record   build/rtr_tile_shrink_eco1/so

The runs wrote their figures to ``runs/signoff.csv``. The partitions' runs came after the second round of
the partition ECO ("ECO 1 on the partition"), and each tile's run reads the ECO partition of its revision by
that partition's run. This is not the clean ``make signoff`` of all eight configurations from an empty build
that release 1.1 needs, which has not been run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtr_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rtr_tile_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN rtr_tile_shrink_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Both tiles are open only on the static-drop row that ``signoff/pending`` lists for each, as for release 1.0:

.. code-block:: text

   rtr_tile_eco1         fail drop/VDD: 1.9274 % (at most 1), 13.5 mV at u_part2 (356.4, 89.64)
                         fail drop/VSS: 1.5187 % (at most 1), 10.6 mV at u_part0 (67.419, 89.767)
   rtr_tile_shrink_eco1  fail drop/VDD: 2.2633 % (at most 1), 15.8 mV at u_part2 (356.4, 83.7)
                         fail drop/VSS: 2.1363 % (at most 1), 15 mV at u_part0 (67.419, 84.198)

The command draws each partition's power into its straps along one row. With each partition at 55 mW in
place of 103.6 mW, it reads about half of release 1.0's 3.63% and 2.86% (shrunk 4.25% and 4.01%), still
above the top's 1%.

The shrunk partition's configuration lists no fault, so its ``faults`` check reads not applicable. The fault
of review row E2 runs under the base partition's configuration, which judges the same patched RTL.

Own checks
----------

The own checks ran on the four ECO layouts and these sign-off runs, through the targets of make signoff's
ECO section or the same commands with the folders given:

.. code-block:: text

   equivalence     base ECO final netlist against the patched RTL, shrunk against base ECO and against
                   the patched RTL: 3 x EQUIVALENT (exit 0)
   floorplan       utilization 48.5% (base) and 54.6% (shrunk), FLOORPLAN PASS at both levels of both
                   revisions
   SLVT share      18.1%, 4.2%, 17.8% and 6.5% of placed cells, at most 35%
   pin revisions   0 south, east and west pins moved or changed, 0 added, 0 north pins out of order
   flat timing     base: setup +109.0 ps at SS (u_part2, bank 4 read gate's enable), hold +6.7 ps at FF,
                   PASS in both modes at SS and FF
   scan shift      base: 4 chains of 891 or 892 in the partition, 16 chains of 1,319 to 1,321 in the tile,
                   0 bits wrong
   four-state      base: control outputs known for 400 cycles after reset at both levels
   ir-partitions   base: tile 0.701% VDD and 0.665% VSS, partition and tile at most 0.504% of 3%
   shrunk          flat timing setup +110.4 ps at SS (u_part3, bank 5 read gate's enable), hold +5.9 ps
                   at FF, PASS in both modes; partitions within 14.0 ps (SS) and 9.0 ps (FF) of the
                   port registers' mean, base 15.8 and 11.3 ps; scan shift 0 bits wrong at both
                   levels; four-state PASS at both levels; ir-partitions tile 0.523% VDD and 0.495%
                   VSS, partition and tile at most 0.511% of 3%

Not checked
-----------

- The clean ``make signoff`` from an empty build with ``--record`` has not been run for the eight
  configurations, so release 1.1 is not tagged. Its partition and tile ECO stages ran here through make,
  on release 1.0's build, and each of them reruns when its inputs change.
- The partitions' whole runs came before the extra bench gained the register clock gate checker and the
  ``backpressure`` run, so their mutant figures (96.7% and 95.0%) rest on the SRAM clock checker alone. The
  tiles' runs had both.
- The ECO tiles' static drop rests on our own check, as for release 1.0.
- The stage's own final report and the partitions' timing views are timed on the flow's extraction alone.
- DRC covers the windows that the deck draws. Two further seeds on each ECO layout were all clean (record
  "ECO 1: DRC with further seeds"); how much of each die the draws cover together is not known.

Later
-----

The clean ``make signoff`` of all eight configurations ran at commit 05af51e (sign-off 06,
``signoff_06_release11.rst``). Its ECO layouts are byte for byte the ones judged here, its verdicts and
figures are the same, and its partitions' whole runs carry the register clock gate checker and the
``backpressure`` run, with unchanged mutant figures.
