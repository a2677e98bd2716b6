Hold cells by cause
===================

Hold repair fills a large share of both levels. We count the cells that it inserted (instances named
``hold<N>``, of any master) in the final databases with ``flow/common/hold_cells.tcl``, and sort each by
the endpoint that it serves: the pins that it drives through further hold cells, or, before logic and
data inputs, the worst hold path through it at FF. Delay cells that other repairs placed or sized under
their own names are counted apart and left out of the totals.

Before
------

Partition layout run 15 (the current layout) and tile run 14, final extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - Tile
   * - scan inputs (``SI`` of the scan flops)
     - 1,405
     - 164
   * - SRAM inputs
     - 1,215
     - 89
   * - partition pins (tile only, from ``u_part*`` outputs)
     - 
     - 786
   * - from input ports
     - 371
     - 1,975
   * - to output ports
     - 186
     - 0
   * - other register paths
     - 321
     - 25
   * - total (share of placed cells)
     - 3,498 (17.2%)
     - 3,039 (11.2%)

Counted by name, the totals are lower than the sums of the repair's own messages (3,902 and 3,283),
because later repairs take some cells out again.

Causes at the partition
-----------------------

- **Padding of ends that already meet.** Hold repair keeps slack in hand at endpoints that meet its
  margin. On run 15's tree, after setup repair, 458 scan inputs were under the 5 ps margin, yet the
  repair padded 886. With a margin of -1 ps it still padded 660 scan inputs whose slack was positive
  (367 between 0 and 5 ps, 290 between 5 and 10 ps). Setting the margin to 0 (2,256 cells at the tree
  against 2,214) or -1 ps (2,075) changes little. The repair's option that keeps nothing in hand at ends
  that meet took the tree stage to 1,546 cells.
- **Scan hops between leaves.** Chains are stitched by location after the first placement, before the
  tree exists. Of 1,772 scan hops within one leaf, 16 were under the margin; of 1,791 hops between
  leaves, 441 were (85 under 0). Skew between neighbouring leaves is small (median 2 ps, at most 10 ps),
  but the clock-to-output of a scan flop at FF (about 27 ps) leaves only about 5 ps over the library hold
  (7 ps) and the 10 ps uncertainty, so any skew decides.
- **SRAM hold time.** Every SRAM input has a 50 ps hold time in the kit's typical views. A write-data
  path from a gated register reads:

  .. code-block:: text

     112.7 ^ u_ring_node.route_a[23]$_DFF_P_/CLK
     153.1 v u_path_select.u_route_a.u_macro/wd_in[23]
     143.9 ^ u_path_select.u_route_a.u_macro/clk
      50.0   library hold time
     -40.3   slack (VIOLATED)

  An earlier SRAM clock would save hold cells, but the SRAM inputs have the least setup slack of the
  block (24 to 51 ps at SS, against 84 to 596 ps at the SRAM outputs), so the skew cannot move. These
  cells are real.
- **Input budget.** Inputs carry ``-min 0`` at the mean register arrival, and the input registers
  arrive up to 22 ps after the reference register (``ring_in_data[49]`` to ``u_ring_node.flit[49]``,
  -32.1 ps at FF before repair). The tile gives more: its fastest path from a port register's clock pin
  to a partition pin at FF is 44.2 ps (``u_south0.head_data[27]`` to ``u_part0/desc_data[27]``), with
  46.3 ps on the ring, 45.3 ps on ``qd_depth``, 47.1 ps on ``scan_in``, 56.5 ps on ``dec_ready``,
  68.1 ps on ``time_now`` and 75.8 ps on ``rst_n``. A minimum input delay of 30 ps is therefore
  safe, but the partition's sign-off configuration allows no minimum input delay over 0.
- **Output ports.** The tile's fastest path from a partition output to its capturing register is
  0.6 ps (``u_part0/dec_data[32]`` to ``u_north0``), so the ``-min 0`` output budget cannot be relaxed.
  These cells are real.
- **Timer settings.** The flow's timer has clock reconvergence pessimism removal on (same pin), and the
  paths show its credit (up to 17.9 ps within a gated branch). Flow and sign-off read the same SDC, with
  its derates and uncertainty. The flow read hold 4 ps lower than sign-off on run 15 (8.1 against
  12.2 ps), so its 5 ps margin costs little beyond what the repair keeps in hand anyway.

Trials
------

Each trial ran from run 15's placement, in a build tree of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells at the tree
     - Hold cells, final
     - Setup, final (ps)
     - Hold, final (ps)
   * - run 15
     - 2,214
     - 3,498
     - +24.3
     - +8.1
   * - margin 0 ps
     - 2,256
     - not run
     - 
     - 
   * - margin -1 ps
     - 2,075
     - not run
     - 
     - 
   * - chains stitched again by leaf after the tree
     - 1,571
     - 2,537
     - -45.4
     - -10.9
   * - repair keeps nothing in hand at ends that meet
     - 1,546
     - 1,805
     - +6.1
     - +5.1
   * - both of the last two
     - 1,142
     - 1,603
     - +8.7
     - +5.2

With nothing kept in hand, the final database holds 615 cells at scan inputs, 855 at SRAM inputs, 304
from input ports, 1 at an output port and 30 on register paths, 48% fewer than run 15. Sign-off's slack,
clocks and electrical checks pass on that layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   figures: period_ns=1 setup_slack_ns=0.11279 hold_slack_ns=0.00962

The stitch by leaf alone took the scan inputs at the tree from 868 to 155 cells (248 hops between leaves
in the four chains, against 1,791), but that routed layout missed setup by 45 ps and hold by 11 ps, at
the flowlet banks' read addresses from ``desc2``. Together with the repair option it met the flow's
timing, with 1,603 cells (54% fewer): 258 at scan inputs, 801 at SRAM inputs, 404 from input ports, 114
at output ports and 26 on register paths. What holds the rest is the SRAMs' 50 ps hold time and the
zero minimum delay at the ports.

None of this has reached the committed flow yet. The repair option is the router's own and belongs in
the layout hooks, and a minimum input delay needs the sign-off configuration's input budget raised
first.

Not checked
-----------

Sign-off did not run on the layout of both changes, and neither did the scan shift simulation or the
floorplan check of its chains. Whether the setup miss of the stitch alone is the change's or the
router's varying outcome was not traced. The minimum input delay of 30 ps was not tried in the flow.
