Partition sign-off 02: the 49.6% layout, figures recorded
=========================================================

``signoff run signoff/rtr_part.toml -j 6 --record`` ran in the work tree on
layout run 15 (commits a70872f and a5e6c6f), the core widened to 129.60 x
112.32 um. It wrote the partition's figures to ``runs/signoff.csv``
(ed64854). The run took 18 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  clocks       10 of 10 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  gatesim      24 of 24 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1084 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail placed_cells: 20329 (at most 20000)
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row rtr_part:record: remove the row
   SIGNOFF FAIL rtr_part (not signed off): 28 passed; failed: record; open: goals

The record row of the pending list was stale once the figures were written,
and was removed with them. The partition is now open only on the plan's
estimate of 20,000 placed cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 01 (run 11)
     - Sign-off 02 (run 15)
   * - core, um
     - 123.12 x 112.32
     - 129.60 x 112.32
   * - utilization
     - 52.5%
     - 49.6%
   * - setup at SS / hold at FF
     - +85.5 / +12.6 ps
     - +86.2 / +12.2 ps
   * - power
     - 103.7 mW
     - 103.8 mW
   * - placed cells
     - 21,545
     - 20,329

DRC ran on 36 of the die's 168 windows, as the command draws them, and found
nothing beyond the classes that stock blocks break. Power and the static drop
rest on the typical-only SRAM views and the 3 mW per macro of the
specification, so they are estimates.
