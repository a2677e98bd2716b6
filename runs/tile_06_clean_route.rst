Tile run 06: detailed route without markers
===========================================

The netlist and views of run 05, with the M6 straps moved 2.16 um up so that the partitions' south edge lies
midway between two strap pairs, and hold repair leaving ends that already meet. Figures rest on the
partition's abstract and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +63.4
     - 0
     - +12.8
     -
   * - clock tree
     - +8.7
     - 0
     - +6.4
     - 2,064 hold buffers; port registers -16.0 to +13.9 ps about their mean
   * - global route
     - -55.4
     - -6,828
     - +6.7
     - 164 edges over the adjusted capacity, 9 near the keep-out, all with free tracks
   * - detailed route, extracted
     - +83.8
     - 0
     - -43.1
     - 0 router markers

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 623241 um.   M6 155927 um, M4 145303 um, M2 100392 um
   Total number of vias = 421822.

The markers of run 05 at the partitions' pin edge are gone. The detailed route took 18 minutes on six
threads, most of it in the router's rounds that shorten nets near their limits and take wires off the
blocks. Setup met on extracted wires, by more than on global routes, but hold missed by 43 ps, since no
repair ran after routing. The route hook now repairs setup and hold on extracted wires.

Not run on this database: fill, the final extraction and the GDS merge. A later netlist arrived while it was
routed, and run 07 took the flow through from it.
