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
the clock tree, timing repair and hold buffers.

The tile's first placed DEF then showed two faults of the check itself. The
trace gave up on chains 12 and 15: chain 12 leaves ``u_part3`` through ten
buffers to ``scan_out[12]``, deeper than the eight levels it followed, and
chain 15 passes the lockup latch ``scan_lockup_15`` (``DLLx1``) between the
``tbase_clk`` and ``clk`` flops. It now follows up to 64 levels and passes
lockup latches. A Tcl error on the keep-out's box was mended too.

.. list-table::
   :header-rows: 1

   * - Tile item (``3_place.def``)
     - Before the fix
     - After
   * - chains traced
     - 14 of 16
     - 16 of 16
   * - top flops on the chains
     - 5,254 of 6,852
     - 6,852 of 6,852
   * - channels between partitions, at most 12 um
     - 10.37 um each
     - the same
   * - monitor keep-out: blockage, M1 to M5 obstructions, no cells
     - not reached
     - pass

With these the tile passes every floorplan and scan target. The top's own
flops per chain range from 209 to 824, to which each chain adds one partition
chain of 887 or 888.
