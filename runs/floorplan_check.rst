Floorplan and scan check of the partition
=========================================

We ran ``make floorplan-check`` on the partition's placed DEF
(``3_place.def``), which CI checks, and on its final DEF (``6_final.def``),
and then once more on the placed DEF in a copy of the project with
``tests/faults/routing_layer.patch`` applied. The patch sets the flow's
``MAX_ROUTING_LAYER`` to M6, and the partition's sign-off configuration plants
it as a fault that the check must catch.

.. list-table::
   :header-rows: 1

   * - Item
     - Placed
     - Final
     - Placed, with the planted fault
   * - routing layer setting
     - M5
     - M5
     - M6: fail
   * - north strip (``SHRINK_ROWS``)
     - 44 rows, 11.88 um
     - 11.88 um
     - 11.88 um
   * - utilization, target 50% within 5 points
     - 49.1%
     - 51.8%
     - 49.1%
   * - pins off their edge, above M5, or in the north strip
     - 0
     - 0
     - 0
   * - macros in the north strip, misfaced or in the wrong half
     - 0 of 12
     - 0 of 12
     - 0 of 12
   * - flops without scan
     - 0 of 3,551
     - 0 of 3,551
     - 0 of 3,551
   * - chain lengths
     - 888, 888, 888, 887
     - the same
     - the same

Lines from the run with the fault::

   FAIL  routing/setting: MAX_ROUTING_LAYER is M6, target M5
   PASS  scan/coverage: 3551 of 3551 flops on the chains
   FLOORPLAN FAIL rtr_part: 1 targets missed
   make: *** [signoff/signoff.mk:27: floorplan-check] Error 1

Utilization rises by 2.7 points from placement to the final layout, through
the clock tree, timing repair and hold buffers. The tile has no layout yet, so
its side of the check (partition row, channels, monitor keep-out, sixteen
chains) has not run.
