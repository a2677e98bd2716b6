Tile run 04: partition views from the partition's own layout
============================================================

We wrote the partition's LEF abstract and its slow and fast timing views, one corner a session and from
the views constraints, out of the clock-tree database of a trial run of the partition flow (125.28 x 114.48 um,
pins on M3 on the south and north edges). The tile then measures 593.1 x 155.0 um. The figures rest on that
abstract and are estimates; the partition's latency behind its clock pin is 270 ps at the slow corner.

The run still set the aim at sign-off. Placement met timing (WNS +12.8 ps, TNS 0). After the tree the worst
path ran from scan_en into the time-base flops, which the constraints have bounded since. On global routes
most misses were on the queue-depth copies:

.. code-block:: text

   The worst path runs from u_qd_copy2.depth_out[248]$_DFF_P_/CLK to u_part2/qd_depth[248], with slack -485.198.
   u_qd_copy1.depth_out[82]$_DFF_P_ at x 356.8 um, under u_part2

The script that places each copy under the pin that it drives had taken the pin's driver for the copy; that
is the inverter behind the scan flop's QN output. The placer then put the copies themselves where the hop
pulled them. The copy is now found behind buffers and inverters.

Global routing also moved the registers' clock arrival: at the tree stage every group of registers arrived
within 509 ps at the slow corner, and on global routes the groups' means spread from 525 to 547 ps, with
their latest registers at up to 569 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - placement
     - +12.8
     - 0
     - -15.2
     -
   * - clock tree
     - -364.3
     - -33,212
     - +0.0
     - 6,708
   * - global route
     - -473.1
     - -531,811
     - +0.1
     - 15,999
