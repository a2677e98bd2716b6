Tile run 05: the partition's views and the first detailed route
===============================================================

From this run on the tile runs through ``make`` on build/rtr_tile/1_synth.v (16,400 cells, synthesized against
the partition's slow view) and the partition's views in build/rtr_part/views, 125.28 x 114.48 um. The tile is
593.1 x 155.0 um. Figures above the partition rest on its abstract and on the master table's typical-only
view, and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - placement
     - +65.1
     - 0
     - +16.0
     -
   * - clock tree
     - -54.2
     - -54.2
     - +5.4
     - 3,076
   * - global route
     - -31.1
     - -2,928
     - +4.1
     - 1,451

The tree holds the port registers' late arrival at the slow corner from -15.6 to +24.5 ps about their mean
of 478 ps. Global routing left 20 gcell edges over their adjusted capacity, none within 40 um of the
keep-out, with free tracks on all of them. 517 nets took the M6 band over the keep-out and 180 passed beside
it. The worst paths run from the queue-depth copies into the partitions' qd_depth pins (-31.1 ps into
u_part2/qd_depth[136]), the path that the plan expects to fight.

Detailed routing
----------------

A first detailed route, with the hop held to M6 and M7 over its whole length, grew from 28,430 to 51,613
violations in three rounds, almost all M6 shorts at x = 240 to 320 um: beyond the band the hop met the full
set of M6 straps. Kept to M4 to M7, so that it leaves M6 away from the keep-out, it closed to 143 markers:

.. code-block:: text

   [WARNING DRT-9910] 143 violations are left after 5 rounds; this layout does not close.
       67 Short, 56 Metal Spacing, 11 Corner Spacing, 9 end-of-line, 1 Cut Spacing
   srcs: net:_07078_ net:VDD   bbox = (17.7810, 32.3840) - (17.8500, 32.3880) on Layer M6
   [ERROR RCX-0577] 30 faults of the layout; no parasitics are kept.

All markers lie on M5 and M6 at the partitions' south edge (y = 32.4 um), against VDD or the partitions'
own obstruction: an M6 strap pair ran from 31.57 to 32.24 um, right along the row of partition pins, with
its vias down to the partitions' M5 straps. The M6 straps now start 2.16 um higher, which puts the
partitions' south edge midway between two pairs. The route stage also writes its database before the
extraction, which takes the router's markers as faults.
