Tile run 15: scan chains balanced at the tile
==============================================

Each tile chain runs from ``scan_in[k]`` through a segment of the tile's own
flops into a partition chain of 891 or 892 flops. The segments were cut per
partition from the flops above or nearest to it, so the four chains into
``u_part3``, which also collected the east column and the time base, carried
762 to 809 of the tile's flops, and those into ``u_part0`` only 213. The
longest chain set the shift at 1,700 cycles against a mean of 1,320.

The stitch now deals the 6,852 tile flops out in 16 equal shares (428 or 429
flops), taken as stripes from west to east at the first global placement. The
time-base flops count towards chain 15's share and stay at its head behind the
lockup latch ``scan_lockup_15``. A segment never ends on a synchronizer's first
stage, and the floorplan check now fails a layout where one does
(``scan/ends``, seen to fail on a placed DEF with one segment end renamed as a
first stage). The scan shift testbench now fails any chain more than a tenth
off the mean, and it failed the earlier stitch on eight chains.

Both stitches were run from the same floorplan through the clock tree, with
the partition views of partition run 15.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tile flops before
     - Whole chain before
     - Tile flops after
     - Whole chain after
   * - 0 to 2
     - 213
     - 1,105
     - 429
     - 1,321
   * - 3
     - 213
     - 1,104
     - 429
     - 1,320
   * - 4 to 6
     - 339
     - 1,231
     - 428
     - 1,320
   * - 7
     - 337
     - 1,228
     - 428
     - 1,319
   * - 8 to 10
     - 388
     - 1,280
     - 428
     - 1,320
   * - 11
     - 387
     - 1,278
     - 428
     - 1,319
   * - 12 to 14
     - 762
     - 1,654
     - 428
     - 1,320
   * - 15
     - 809 (50 on ``tbase_clk``)
     - 1,700
     - 428 (50 on ``tbase_clk``)
     - 1,319

.. code-block:: text

   chains hold 21120 rising-edge flops in all, the netlist has 21120
   chains shift in 1321 cycles, the longest, against a mean of 1320.0
   SCAN SHIFT PASS

Shift time falls from 1,700 to 1,321 cycles (22%), or 13.2 us a load at
100 MHz. The chains into ``u_part2`` and ``u_part3`` now take stripes that lie
east of their partition, because the east column holds more flops than any
partition's width of the spine. The links between tile flops grew from 45.5 to
48.6 mm after placement, and setup and hold at placement stayed within the
spread between placements.

.. list-table::
   :header-rows: 1

   * - Stitch
     - WNS at the tree (ps)
     - Hold at the tree (ps)
     - Hold buffers
     - Of them on scan paths only
   * - earlier
     - +31.6
     - +4.0
     - 950
     - 149
   * - balanced
     - +25.6
     - +3.8
     - 693
     - 44

Hold buffers are not a measure of the stitch here. With the serpentine bands
at 8 or 12 um instead of 10, the same two stitches gave 1,452 to 2,010 hold
buffers, 486 to 723 of them on scan paths, because any change of placement
moves where the tree's skew falls on the short scan links.

We also tried joining each segment again after the timing-driven placement, in
serpentine order of the new places. It cut the links from 48 to 20 mm, but the
shorter links needed 2,130 to 2,375 hold buffers (786 to 987 on scan paths) in
three placements, and setup at the tree fell to +9 ps, so it was left out.

Not checked: routing, the crossing check of sign-off on the new chains, and
shift-mode timing after routing. The partition's chain lengths are not read by
the stitch, which relies on them being within a flop of each other.
