Release 1.2: releases 1.0 and 1.1 rebuilt
=========================================

Release 1.2 changes scripts that releases 1.0 and 1.1 share with it: the partition's and the tile's clock
tree and floorplan scripts (SRAM clock gates, released pins), the base table script (a DEF as its start), the
tile's routed-repair hook (its hold margin settable, 10 ps by default), the layout make include (the hook
variables) and the make includes of both levels and of the shrunk revision. Each change keeps release 1.0's
path when its setting is not given.

A fresh clone of commit 96aa534 (the scripts as they stand at the end of this work, for these files), with an
empty build folder, ran release 1.0's layouts of both revisions and levels and ECO 1 on them:

.. code-block:: text

   make layout-part final-tile layout-part-shrink final-tile-shrink THREADS=4
   make synth-part-eco1
   make layout-part-eco1 layout-part-shrink-eco1 ECO1_BASE= ECO1_SHRUNK_BASE= \
     ECO1_BASE_SPEF_DIR=<sign-off 06>/signoff/rtr_part/parasitics \
     ECO1_SHRUNK_SPEF_DIR=<sign-off 06>/rtr_part_shrink/so/parasitics THREADS=4
   make synth-tile-eco1
   make final-tile-eco1 final-tile-shrink-eco1 ECO1_TILE_BASE= ECO1_SHRUNK_TILE_BASE= \
     ECO1_TILE_PARTS= ECO1_SHRUNK_TILE_PARTS= \
     ECO1_TILE_SPEF_DIR=<sign-off 06>/signoff/rtr_tile/parasitics \
     ECO1_SHRUNK_TILE_SPEF_DIR=<sign-off 06>/rtr_tile_shrink/so/parasitics THREADS=4

It took 4,759 s on 4 threads beside other runs. The ECO stages read the sign-off extraction of sign-off 06's
build in place of a new sign-off run, which is the same extraction once release 1.0's DEFs are the same,
as they were. Every final DEF and netlist compared byte for byte with sign-off 06's (``cmp``):

.. list-table::
   :header-rows: 1

   * - Release
     - Files
     - Result
   * - 1.0
     - ``rtr_part`` and ``rtr_part_shrink``: ``6_final.def``, ``6_final.v``; ``rtr_tile`` and
       ``rtr_tile_shrink``: ``6_final.def``, ``views/rtr_tile.v``
     - identical
   * - 1.1
     - ``rtr_part_eco1`` and ``rtr_part_shrink_eco1``: ``6_final.def``, ``6_final.v``; ``rtr_tile_eco1``
       and ``rtr_tile_shrink_eco1``: ``6_final.def``, ``views/rtr_tile.v``; ``rtr_tile_eco1/1_synth.v``
     - identical

Not run here: the sign-off runs, own checks and hand-off of releases 1.0 and 1.1 (``make signoff
RELEASE=1.1``), whose inputs these files are. Scripts changed after 96aa534 that releases 1.0 and 1.1 run:
none at the time of this record; the make includes' later changes touch release 1.2's targets and the own
checks' handling of listed misses.
