Sign-off 03: make signoff from a clean checkout
===============================================

``make signoff THREADS=7`` ran in a fresh clone of commit 0f05201 with an empty
build folder. It rebuilt both levels from the RTL to GDS and views, ran
``signoff run`` on the partition and then on the tile, and then the project's
own checks. The whole run took 80 minutes: 11 for the partition's layout, 19
for its sign-off while the tile's layout was built beside it, and 50 for the
tile's sign-off, of which 19 were DRC. The clone had no locked limits beside
it, so the lock check was not applicable.

The partition's rebuilt layout is bit for bit the one of sign-off 02 (the same
``6_final.def`` and Liberty views), and its record check passed against
``runs/signoff.csv``.

Partition
---------

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
         fail placed_cells: 20329 (at most 20000)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN rtr_part (not signed off): 28 passed; open: goals

Tile
----

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 594 s
   PASS  slack        36 of 36 items passed, 660 s
   PASS  power        4 of 4 items passed, 718 s
         note: each rtr_part counts with the 103.8 mW of its own run
   FAIL  ir           0 of 2 items passed, 1472 s
         fail drop/VDD: 3.634 % (at most 1), 25.4 mV at u_part2 (356.4, 89.64)
         fail drop/VSS: 2.8631 % (at most 1), 20 mV at u_part0 (67.419, 89.767)
   PASS  clocks       13 of 13 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 3136 s
         note: the deck ran on 199 of the die's 992 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
         fail rtr_part: build/signoff/rtr_part/report.json says OPEN
   OPEN  goals        2 of 3 items passed, 0 s
         fail placed_cells: 27064 (at most 12000)
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rtr_tile (not signed off): 25 passed; failed: ir; open: levels, goals, record

Against the tile's sign-off 01 (88e2855), gate-level simulation, equivalence,
the RTL match, setup, shift-mode hold, crossings and clock slew now pass, with
the clock-tree fix for the memories (57b887d), the constraints of 5028439 and
the tile flow of layout run 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Tile
   * - setup at SS / hold at FF (ps)
     - +86.2 / +12.2
     - +29.4 / +2.9
   * - power (mW)
     - 103.8
     - 432.7, the four partitions included
   * - static drop, VDD / VSS
     - passes (limit 2%)
     - 3.63% / 2.86% (limit 1%)
   * - die (um)
     - 131.76 x 114.48
     - 619.06 x 154.98
   * - cell area (um2), placed cells
     - 2,910.7, 20,329
     - 4,140.9, 27,064
   * - synthesized cells
     - 12,836
     - 16,521

The static drop of the tile is the first reading with the partitions' load
(design review row C3). The current file of the check shows where it comes
from: the partition's 103.8 mW enters its 30 VDD straps along one row at the
partition's centre, and about 5 mA of it runs up 0.9 um of each 0.12 um M5
strap into the single M6 strap above that row (``ir/VDD.current.csv``, 148 mA
in the 60 strap pieces at y = 89.64 um in ``u_part0``). The partition draws
the same current over its whole area and the 780 crossings of its straps with
the tile's M6 straps.

To see what the tile's grid does with the load where the partition draws it,
we ran the same analyzer by hand on the check's own database, with the check's
resistances, feed points and instance powers, once more. The only change was
the load of each partition: its 103.8 mW was set to zero and spread instead
over small load cells, one at each of its 774 to 780 strap crossings. A first
try with load cells added in the same session crashed the analyzer, which
found no netlist cell for them; written to a database first and read back,
they ran.

.. list-table::
   :header-rows: 1

   * - Load of each partition
     - VDD
     - VSS
     - Worst node
   * - one row at its centre (the check)
     - 3.63% (25.4 mV)
     - 2.86% (20.0 mV)
     - inside ``u_part2`` and ``u_part0``
   * - spread over its strap crossings (by hand)
     - 0.66% (4.6 mV)
     - 0.68% (4.8 mV)
     - ``clkbuf_3_0_0_clk`` in the channel between ``u_part0`` and ``u_part1``

With the load spread, the worst node is a clock buffer of the tile's own,
which read 4.9 mV in the check as well, so the tile's grid meets its 1%. The
row stays open with a reason that starts with 'tool:', and no committed own
check stands in for it yet.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS rtr_part      (49.6% of 14557 um2; 4 chains of 891 to 892 flops)
   FLOORPLAN PASS rtr_tile      (channels 10.37 um; 16 chains of 213 to 809 flops)
   FAIL  clock/u_part0/func/SS: mean arrival 382.6 ps over 3589 registers, top 418.1 ps
   FAIL  clock/u_part2/func/SS: mean arrival 369.2 ps over 3589 registers, top 418.1 ps
   PASS  clock/ports/func/SS: 4110 port registers within 18.6 ps of their mean arrival 420.0 ps, at most 30
   PASS  clock/ports/func/FF: 4110 port registers within 21.2 ps of their mean arrival 253.0 ps, at most 30
   FAIL  hold/func/FF: worst slack -6.5 ps        (desc1_data into u_south1.spare_data[27])
   SCAN SHIFT PASS (3,567 flops in the partition, 21,120 in the tile)
   FOUR STATE PASS (both levels, 400 cycles after reset)
   PASS  SLVT 14.0% of 20329 cells (partition), 5.6% of 27064 cells (tile)
   FAIL  build/rtr_part_shrink/6_final.def missing
   own checks failed: flat-timing pin-revisions

Flat setup passes in both modes (+69.1 ps at SS), and flat hold passes at SS.
The partitions' registers arrive 35 to 49 ps before the top's mean at SS,
against the 30 ps that the check allows, although the tile's tree was built
against the partitions' latency from their views. Taken by late arrivals
alone (449.1 ps at the top, 395.4 to 409.8 ps in the partitions) or by early
ones, the gap is the same or wider, so it is not an effect of taking the
midway arrival; the top's tree reaches the partitions' clock pins earlier
than their views ask. The cause has not been traced yet. The hold miss
at FF is on input paths, which the flat run times against the mean arrival of
every register, the partitions' included, so their budget starts earlier than
in the tile's sign-off (+2.9 ps there). The pin comparison fails because the
shrunk revision is not built.

After this run the flat check was changed to judge setup and hold between
registers only and to leave port paths to the tile's sign-off (31cae33). Run
again by hand on this run's layouts and parasitics, it gives:

.. code-block:: text

   PASS  setup/func/SS: worst slack 118.7 ps, u_congestion.average_old[0]$_DFF_P_/QN to u_congestion.write_word[14]$_DFF_P_/D
   PASS  hold/func/SS: worst slack 21.8 ps
   PASS  hold/func/FF: worst slack 3.0 ps, u_qd_copy3.depth_out[132]$_DFF_P_/QN to u_time_base.time_now[5]$_DFFE_PP_/SI
   PASS  hold/shift/FF: worst slack 3.0 ps
   FLAT TIMING FAIL func SS: 4        (the four partition clock arrivals above)
