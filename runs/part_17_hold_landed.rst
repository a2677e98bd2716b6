Hold cells halved at both levels
================================

The trials of ``part_16_hold_by_cause.rst`` landed in the flow at c91f09e (partition) and 81421fb (tile):

- Every hold repair keeps nothing in hand at ends that already meet the margin. The option sits in the
  router's hooks and both levels pass it to each hold repair, the repair on routed wires included.
- The partition's chains are stitched again once the tree is built, so that consecutive flops share a leaf
  buffer where they can. Chains keep their four bands and their lengths (891 to 892 flops), and a chain
  that would end on a synchronizer's first stage is rotated. The shrunk revision keeps the base's scan
  order, which its placement restores, and skips this step.

Partition layout run 17 and tile layout runs 17 to 19 were built from these scripts, the tiles on
partition run 17's views. The partition's result equals the trial with both changes to the cell (1,603), so the trial
repeats.

.. code-block:: text

   scan: chain 0 stitched again, 892 flops over 48 leaves, 47 hops between leaves
   scan: chain 3 stitched again, 891 flops over 71 leaves, 70 hops between leaves
   hold cells of 6_final.odb: 1603 of 18409 placed cells (8.7%), worst hold 5.2 ps at ff
   hold cells of 6_final.odb: 1546 of 25246 placed cells (6.1%), worst hold 2.1 ps at ff
   hold cells of 6_final.odb: 1849 of 25549 placed cells (7.2%), worst hold 5.1 ps at ff

Counts are from ``make hold-cells-part`` and ``make hold-cells-tile`` on the final databases with their
extraction. Before is partition run 15 and tile run 14 (``part_16_hold_by_cause.rst``).

.. list-table::
   :header-rows: 1

   * - Class
     - Partition before
     - Partition run 17
     - Tile before
     - Tile run 17
     - Tile run 18
   * - scan inputs
     - 1,405
     - 258
     - 164
     - 558
     - 666
   * - SRAM inputs
     - 1,215
     - 801
     - 89
     - 39
     - 39
   * - partition pins
     -
     -
     - 786
     - 96
     - 115
   * - from input ports
     - 371
     - 404
     - 1,975
     - 853
     - 1,029
   * - to output ports
     - 186
     - 114
     - 0
     - 0
     - 0
   * - other register paths
     - 321
     - 26
     - 25
     - 0
     - 0
   * - total (share of placed cells)
     - 3,498 (17.2%)
     - 1,603 (8.7%)
     - 3,039 (11.2%)
     - 1,546 (6.1%)
     - 1,849 (7.2%)

The partition's count fell by 54%. What holds the rest there is the SRAMs' 50 ps hold time in the kit's
views and the zero minimum delay at the ports.

Tile run 17 halved the tile's count too (49%), but its whole sign-off run failed hold at FF on 26 endpoints,
by 1.2 ps at worst, where the flow had read +2.1 ps:

.. code-block:: text

   fail hold/func/FF: -0.001224 ns (at least 0), u_north1.g_entry[3].data[79]$_DFF_P_/QN to
        u_north1.g_entry[2].data[79]$_DFF_P_/SI; 26 of 17003 endpoints miss, by 0.00877 ns in all

The five paths that the report lists are scan hops between port-register entries behind different clock
gates. In the worst, the capturing
register's clock arrives 37 ps later. With nothing kept in hand, the routed repair had left these ends at
its 2 ps margin, and sign-off read them 3.4 ps lower than the router's timer. Run 18 repairs hold on routed wires to a 5 ps margin instead, which costs 303 cells: 1,849 in all, 39%
fewer than before, with the flow at +39.8 ps setup and +5.1 ps hold. Sign-off passed its hold.

The shrunk tile of the same scripts then failed hold at FF by 3.4 ps on input ports, where sign-off reads
8.5 ps below the flow (``shrink_02_tile.rst``). Tile run 19 therefore repairs hold on routed wires to
10 ps, and holds 3,065 hold cells (11.5% of placed cells: 1,572 at scan inputs, 1,269 from input ports,
185 at partition pins, 39 at SRAM inputs), as many as before this work. Sign-off's slack passes on it,
with setup +36.5 ps and hold +7.1 ps. Tile run 20, whose repair keeps the synthesized logic so that the shrunk tile keeps the base's register cones (``signoff_04_release.rst``), holds 2,416 (9.3% of placed cells: 1,052 at scan inputs, 1,226 from input ports), 21% fewer than before. So the tile's count is not halved. What holds it is the gap between
the router's hold timing at FF and sign-off's, which the margin has to cover at every end. The tile's own
scan segments were not stitched by leaf either.

Not checked here: the minimum input delay of 30 ps at the partition's ports, which would need the
specification's input budget raised, and a stitch by leaf of the tile's own segments.
