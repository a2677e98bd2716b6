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
   * - rtr_tile_eco1
     - 2
     - 199 of 992
     - PASS, 0 violations
     - 113,509
     - 73 min
   * - rtr_tile_eco1
     - 3
     - 199 of 992
     - PASS, 0 violations
     - 112,922
     - 74 min
   * - rtr_tile_shrink_eco1
     - 2
     - 186 of 930
     - PASS, 0 violations
     - 109,722
     - 69 min
   * - rtr_tile_shrink_eco1
     - 3
     - 186 of 930
     - PASS, 0 violations
     - 109,740
     - 69 min

The four partition runs took one thread each and the four tile runs three, all at once, so the times are
those of a loaded machine. Each run also found no wire, via, pin or cell of the database missing from the GDS or differing from it. How
much of each die the draws cover together is not known.
