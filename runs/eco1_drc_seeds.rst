ECO 1: DRC with further seeds
=============================

Sign-off's deck runs on windows that it draws from the die. Besides the default draw of each ECO
configuration's whole run (record "ECO 1 sign-off"), we ran ``drc`` twice more on each ECO layout, each with
its own seed and output folder, at low priority beside other runs, for example:

.. code-block:: text

   signoff run signoff/rtr_part_eco1.toml --only drc --seed 2 -j 1 --out build/s6_drc/rtr_part_eco1_s2
   signoff run signoff/rtr_tile_eco1.toml --only drc --seed 2 -j 3 --out build/s6_drc/rtr_tile_eco1_s2

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - rtr_part_eco1
     - 2
     - 36 of 168
     - PASS, 0 violations
     - 12,203
     - 27 min
   * - rtr_part_eco1
     - 3
     - 36 of 168
     - PASS, 0 violations
     - 11,395
     - 28 min
   * - rtr_part_shrink_eco1
     - 2
     - 36 of 154
     - PASS, 0 violations
     - 12,821
     - 28 min
   * - rtr_part_shrink_eco1
     - 3
     - 36 of 154
     - PASS, 0 violations
     - 11,983
     - 27 min

The four runs of the tiles (seeds 2 and 3 of both ECO tiles) had not ended when this record was written.

Each run also found no wire, via, pin or cell of the database missing from the GDS or differing from it. How
much of each die the draws cover together is not known.
