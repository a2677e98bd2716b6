Tile run 03: global route past the monitor keep-out
===================================================

The queue-depth hop from u_part2's copy to u_part1's, the ring, time_now, the resets and the scan links all
cross the 20 x 20 um keep-out, which blocks M1 to M5. This run judged the plan's answer (design review R12):
the hop on the M6 band, the rest on M4 beside the keep-out.

First attempt
-------------

Global route stage as first written: repair of design rules on global routes, then setup and hold repair.

.. code-block:: text

   [INFO RSZ-0037] Found 2004 long wires.
   [INFO RSZ-0038] Inserted 13179 buffers in 11481 nets.
   global route overflow markers: 797, near the keep-out: 249

Design repair on global routes rebuffered the hold chains of the tree stage as long wires, and hold repair
then rebuilt them (6,115 more buffers). The stage now repairs setup and hold only.

Layers of the nets past the keep-out
------------------------------------

A net passes the keep-out when it has pins on both sides of it and one in the spine. Sorting those nets by the
name of their driver put only 83 into the band, because the hop is buffered and its segments are driven by
buffers. Forcing the other 493 onto M2 to M4 crowded the two strips beside the keep-out. Tracing each driver
back through buffers and inverters to the copy register sorts them right.

.. list-table::
   :header-rows: 1

   * - Nets in the band / beside
     - Overflow markers
     - Near the keep-out
   * - none given
     - 261
     - 96
   * - 83 / 493, by the driver's name
     - 953
     - 852
   * - 397 / 179, traced to the copy
     - 348
     - 104
   * - the same, M5 to M7 at 10% adjustment
     - 57
     - 10
   * - 515 / 165, run 05
     - 24
     - 0

Every marker counts a gcell edge over the adjusted capacity; the router reported free tracks on all of them.
The timing of this run is not a result: the copy registers had been placed as their output inverters, which
run 04 found.
