Tile run 09: timing met on the final extraction
===============================================

A later netlist (16,340 cells, 6,852 flops, 43 clock gates) came in from synthesis, and ``make final-tile``
took it through the flow of run 07 unchanged. Figures rest on the partition's abstract and on the master
table's typical-only view, and are estimates; the flow's own timing is not the sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +64.5
     - 0
     - +15.6
     -
   * - clock tree
     - +9.4
     - 0
     - +6.7
     - 2,158 hold buffers; port registers -17.1 to +17.2 ps about their mean
   * - global route
     - -67.3
     - -9,799
     - +6.4
     - 26 edges over the adjusted capacity, 1 near the keep-out, all with free tracks
   * - detailed route and repair
     - +2.3
     - 0
     - +8.1
     - 0 router markers
   * - final, SPEF per corner
     - +2.3
     - 0
     - +8.1
     - port registers -32.0 to +27.7 ps about their mean of 481 ps

.. code-block:: text

   u_part2/qd_depth[204] (rtr_part)      672.76  670.44    2.31 (MET)
   u_config.cfg_rsp_data[40]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  285.15  293.23    8.08 (MET)

The worst setup paths are still the queue-depth copies into the partitions, then time_now into u_part0
and the scan outputs. Over the keep-out the final DEF has wires of 302 signal nets, on M6 (3,452 um) and M7
(1,845 um) alone. The GDS merge with the partition's layout wrote 173 MB.

Cells, fillers and taps left out: 31,709, of which 10,877 buffers and 4,478 hold buffers; the tile's own
area is 4,687 um2.

The flow's static drop analysis, fed on the M7 straps with an activity of 0.1 and 20.5 mW of the tile's own
cells, read 0.64% on VDD and 0.63% on VSS. It leaves out the partitions' and the master table's currents,
which the tile's grid also carries, so it is no answer to the specification's 1%.

Open: eight control registers of u_north0 (count, read and write pointers, out_valid), which share a leaf
of the tree, arrive 31.8 to 32.0 ps before the mean at the slow corner, 2 ps past the specification's 30 ps;
the tree stage had every port register within 17.2 ps, and the route's repair moved them. Not run here: sign-off,
its drop analysis with the partitions' power, and the flat timing across the partitions.
