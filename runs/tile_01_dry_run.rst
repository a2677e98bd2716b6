Tile run 01: dry run of the layout scripts
==========================================

Before the tile's RTL and the partition's layout existed, the floorplan, grid, placement, scan, tree and
global-route scripts ran on a stand-in of the tile (18,126 cells, 6,826 registers) and an abstract that we
wrote from a stand-in partition placed at 130.0 x 110.2 um. The die came out 612.1 x 150.7 um. Every figure
here rests on those stand-ins and is an estimate.

The floorplan, the cut rows around the keep-out and the thinned M6 band came out as planned. Pdngen leaves
out a strap wherever a blockage lies on its layer, so temporary M6 blockages over the band remove three strap
pairs in four there and are deleted after the grid is built:

.. code-block:: text

   VSS M6 y 5.796 x 1.452-260.772
   VSS M6 y 5.796 x 303.852-611.772
   VSS M6 y 14.436 x 1.452-611.772

Placement met timing at SS (WNS +42.9 ps, TNS 0). The tree did not: hold repair stopped at its buffer limit
(1,017 and then 6,191 buffers), and global routing left 396 overflow markers, 124 of them within 40 um of the
keep-out. Run 02 takes up both with the real netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow markers (near the keep-out)
   * - placement
     - +42.9
     - -23.9
     -
   * - clock tree
     - +0.1
     - -62.7
     -
   * - global route
     - -67.2
     - -49.1
     - 396 (124)

Not checked: detailed routing, extraction and the GDS merge, which start only from a clean global route.
