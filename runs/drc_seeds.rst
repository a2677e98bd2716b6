DRC with further seeds
======================

Sign-off's deck runs on windows that it draws from the die: 36 of the partition's 168 and 199 of the tile's
992. We ran ``drc`` twice more at each level, each with its own seed and output folder, for example:

.. code-block:: text

   signoff run signoff/rtr_part.toml --only drc --seed 2 -j 2 --out build/s4/drc_part_s2

The partition's runs read the layout of partition run 17, which is the final partition. The tile's read
tile run 18, which differs from the final tile run 19 only in the hold cells that repair on routed wires
added at its larger margin. The default draw of both final layouts is part of sign-off 04.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - rtr_part
     - 2
     - 36 of 168
     - PASS, 0 violations
     - 12,201
     - 16 min
   * - rtr_part
     - 3
     - 36 of 168
     - PASS, 0 violations
     - 11,391
     - 15 min
   * - rtr_tile
     - 2
     - 199 of 992
     - PASS, 0 violations
     - 114,411
     - 105 min
   * - rtr_tile
     - 3
     - 199 of 992
     - PASS, 0 violations
     - 114,683
     - 107 min

Both levels found no marker in any further window. The SRAMs have no layout and are taken as their LEF
pins, so nothing inside them is checked. The windows of the three draws were not compared with each other,
so the share of the die that the three runs cover together is not known. The tile's runs took long
because they ran beside the layout runs on two cores each.

Seeds on the layouts of release 1.0
-----------------------------------

After sign-off 05 the same runs were made on its build (tile run 20 at both revisions, and the shrunk
partition, which had no further seed before), four at a time on 3 or 4 cores each, for example:

.. code-block:: text

   signoff run signoff/rtr_tile.toml --only drc --seed 2 -j 4 --out build/s5/drc_tile_s2

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - rtr_tile
     - 2
     - 199 of 992
     - PASS, 0 violations
     - 113,495
     - 61 min
   * - rtr_tile
     - 3
     - 199 of 992
     - PASS, 0 violations
     - 112,915
     - 60 min
   * - rtr_tile_shrink
     - 2
     - 186 of 930
     - PASS, 0 violations
     - 109,701
     - 57 min
   * - rtr_part_shrink
     - 2
     - 36 of 154
     - PASS, 0 violations
     - 12,833
     - 12 min

The base partition of release 1.0 is partition run 17, whose seeds 2 and 3 are above. No further seed was
run on the shrunk tile beyond 2, nor seed 3 on the shrunk partition.
