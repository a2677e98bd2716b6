Own checks on bad inputs
========================

Before any layout existed we ran each of our own checks once on a small input
made to miss its target, to see it fail. The inputs are in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift (``make scan-shift``)
     - ``netlist_bad_part.v``, chain 2 cut after its first flop
     - fail: chain 2 out after 1 cycle with 129 of 261 bits wrong, 10 of 12
       flops on the chains
   * - four-state reset (``make four-state``)
     - ``netlist_bad_part.v``, ``ring_out_valid`` from a flop that loads itself
     - fail: ``ring_out_valid`` unknown in all 400 cycles after reset
   * - SLVT share (``make slvt-share``)
     - ``pins_base.def``, two SLVT cells in three
     - fail: 66.7%, at most 35%
   * - pin revisions (``make pin-revisions``)
     - ``pins_base.def`` against ``pins_shrunk_bad.def``, ``scan_en`` moved by
       48 nm and two north pins swapped
     - fail: one west pin moved, two north pins out of order
   * - flat timing (``make flat-timing``)
     - ``flat_bad_tile.v`` with four partitions, a 20 ps clock
       (``flat_bad.sdc``)
     - fail: setup -99.0 ps, hold -16.0 ps

Lines from the scan run::

   chain 1: 3 cycles, inverting, 0 of 259 bits wrong
   chain 2: 1 cycles, inverting, 129 of 261 bits wrong
   chains hold 10 rising-edge flops in all, the netlist has 12
   SCAN SHIFT FAIL: 2 faults

The same netlist with chain 2 whole passes the scan run (12 of 12 flops, 259
bits each). Every check also fails when its input file is missing. The
floorplan check is tested by a planted fault in the partition's sign-off
configuration instead.

Not yet run on real inputs: all of them, since no level has a final layout.
