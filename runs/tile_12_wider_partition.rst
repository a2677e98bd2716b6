Tile run 12: the wider partition and the time-base root delay
=============================================================

The partition was widened for 50% utilization, and its new views (131.76 x 114.48 um, against
125.28 x 114.48) came in with run 11's flow. The floorplan takes every size from the views,
so the tile grew to 619.06 x 154.98 um with channels of 10.37 um and the keep-out still centred
under the channel between ``u_part1`` and ``u_part2``. The floorplan stage now stops if a
memory or an east or west pin lies above the shrunk north edge (142.56 um), or if a channel
leaves 10 to 12 um. Both checks were seen to fail once, on a copy of the settings with 150
shrink rows and with 12.5 um channels.

.. code-block:: text

   tile 619.06 x 154.98 um, partitions 131.76 x 114.48 um, channels 10.37 um, shrunk north edge 142.56 um

Two more changes went in:

- Shift-mode hold at the time-base synchronizers. In shift both clock pins take one tester
  clock, and sign-off on run 11 read -195.8 ps at SS from ``u_time_base.gray[22]`` into its
  first synchronizer stage: the time-base registers arrived at 143.9 ps and the synchronizers
  at 412.4 ps. The clock-tree stage now adds buffers at the time-base root until its registers
  arrive no earlier than the latest synchronizer (11 buffers: 440.1 ps against 415.5 ps). The
  functional crossings are bounded without clock latency and do not see the delay.
- Global-route repair sizes cells and adds no buffers. Its buffering pass had put 2,268
  repeaters on nets that met timing, and the incremental route then left 391 gcell edges over
  the adjusted capacity, against 33 with sizing alone, at about the same slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Port registers (ps)
     - Notes
   * - clock tree
     - +26.0
     - +6.6
     - -23.1 to +16.0
     -
   * - global route
     - +25.3
     - +3.0
     - -17.4 to +10.9
     - 33 edges over the adjusted capacity, all with free tracks
   * - detailed route
     - +36.4
     - -5.9
     -
     - 0 router markers
   * - final, SPEF per corner
     - +36.4
     - -1.0
     - -11.7 to +14.2
     - 11 pins over the library's slew limit

The final stage read two misses:

.. code-block:: text

   u_ring.return_data[42]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  265.07  264.03   -1.04 (VIOLATED)
   u_qd_copy2.depth_out[40]$_DFF_P_/D    320.00  370.64  -50.64 (VIOLATED)
   u_qd_copy0.u_gate.u_icg/ENA           320.00  368.31  -48.31 (VIOLATED)

The slew misses were already there at global route, on nine long spine nets (the ring's return,
scan links, the queue-depth clock enable), and repair on extracted wires could not keep them:
each of its six rounds buffered over a thousand nets for slew aims of its own, lost setup and
was undone, and it ended short of its hold target. Run 13 therefore gives each net that breaks
the slew limit at global route one buffer halfway to its farthest load (repair_design there
buffered 9,807 nets), and repairs setup and hold alone after routing, with 2 ps of hold in hand.

Cells without fill and taps: 26,832, of which 6,998 buffers and 3,287 hold buffers. The route
and final stages took 20 minutes.
