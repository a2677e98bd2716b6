Tile run 07: repair on extracted wires
======================================

The netlist of 23:22 (16,503 cells, 6,852 flops, 43 clock gates) with the partition's views, through the
whole flow by ``make final-tile``. The route stage now ends with setup and hold repair on extracted wires, and
the final stage fills with fillers of every Vt, since a filler must match the implant of its neighbours:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

Figures rest on the partition's abstract and the master table's typical-only view, and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +99.8
     - 0
     - +15.3
     -
   * - clock tree
     - +4.4
     - 0
     - +5.3
     - 1,964 hold buffers; port registers -10.9 to +25.0 ps about their mean
   * - global route
     - -149.6
     - -26,181
     - -13.3
     - 28 edges over the adjusted capacity, 3 near the keep-out, all with free tracks
   * - detailed route and repair
     - -6.4
     - -33.1
     - -0.8
     - 0 router markers

On global routes the worst paths were scan_en into u_part3 (-149.6 ps), time_now into u_part0 (-124.6 ps),
which is held to M2 to M4 for its 550 um past the keep-out, and the queue-depth copies into the partitions.
Repair on extracted wires closed all but four queue-depth pins of u_part3, and stopped when its later rounds
lost more than they won:

.. code-block:: text

   [INFO RCX-0912] Round 4 undone: what it won weighs less than what it lost in total slack, hold or limits
   u_part3/qd_depth[338] (rtr_part)      708.85  715.26   -6.41 (VIOLATED)

Final stage
-----------

Fill, extraction and timing read from the SPEF at each corner, then the GDS merge with the partition's GDS
(173 MB). A first final stage timed without parasitics, since the extraction reaches the timer only through
its SPEF file (STA-9772), and read the clock arrivals 200 ps early; the stage now reads the SPEF back.

.. code-block:: text

   worst slack max -6.41
   tns max -33.13
   worst slack min -0.78
   port registers: 2574, late arrival mean 501.6 ps, from -34.9 to +24.4 ps about it

Signal wires over the keep-out, read from 6_final.def: 365 nets, all of it on M6 (4,377 um, about 219
crossings of its 20 um) and M7 (2,439 um), none below M6.

The GDS merge first ended with status 0 and no file: KLayout ends a script with status 0 whatever it raises,
and the check for cells without layout had raised on the partition's empty SRAM cells. The merge now passes
the kit's empty fake* cells, leaves with status 1 on any other, and the make stage fails when the GDS is
missing.

Open: setup misses by 6.4 ps on four qd_depth pins of u_part3, hold by 0.8 ps, and one port register
arrives 34.9 ps before the mean, against the 30 ps of the specification. The placed cells number 33,964
besides 7,292 taps: 13,736 buffers (9,820 of them from timing repair, most on the queue-depth hops), 3,715
hold buffers of the HB kind and 6,852 scan flops.
