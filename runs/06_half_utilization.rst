Runs 12 to 15: the partition core at 50%
=========================================

Partition sign-off 01 judged run 11 at 52.5% utilization (7,265 of 13,829 um2)
against the specification's 50% and the goal of 48% to 52%. The floorplan sizes
the core from the cell area of the scan netlist (2,311 um2), grown by
``CORE_GROWTH``, plus the macros, at 50%. The growth was set at 1.15, but run 11
ended with 3,052 um2 of cells and taps, a growth of 1.32. Most of the difference
is hold buffers (3,902 of them).

Runs
----

- Run 12 took the growth of run 11, 1.32. The core came to 2,400 sites
  (129.6 um) and the final utilization to 49.6%, with 1,036 cells fewer than
  run 11.
- Run 13 took the growth of run 12 (1.299), which gives 2,380 sites
  (128.52 um). The floorplan stopped there, because the east route macro's pin
  edge, rounded to the 48 nm grid, ended 16 nm past the core's east edge:

  .. code-block:: text

     [ERROR MPL-0034] Cannot place u_path_select.u_route_b.u_macro at (112.896, 57.09) (129.616, 99.09), outside of the core (1.08, 1.08) (129.6, 113.4).

  A macro that the rounding takes out of the core now steps one pitch back
  inside. The run then ended at 50.6%, with 1,110 cells more than run 12, a
  growth of 1.34.
- The growth thus moves by about 2% between runs of one netlist, as repair
  adds a different number of buffers. The flow takes the mean of runs 11 to 13,
  1.32, and so the 129.6 um core, which holds 49.6% to 50.2% over that range
  (the 128.52 um core would hold 50.0% to 50.6%). Run 14 repeated run 12 to
  the same figures.
- Sign-off of run 14 (setup +93.9 ps at SS, hold +9.6 ps at FF) failed on
  clock slew, at one leaf net:

  .. code-block:: text

     fail slew/func/TT: 87.752 ps (at most 60), u_path_select.route_b7[32]$_DFF_P_/CLK; 8 of 3567 pins over

  Its buffer ``clkbuf_leaf_48_clk`` stood at x = 88.5 um, west of the replica
  macro ``u_path_select.g_replica[0]``, and 8 of its 19 registers at x = 102
  to 103 um in the east corridor. The router took the wire south under the
  replica pair and back, 97 um in all, 79 um of it on M3. Run 10 met the same
  fault at the narrower core. The tree script now moves each register that
  stands across a macro from its leaf buffer to the nearest leaf of the same
  clock (the same gate) on its side. In run 15 that moved 15 registers, and the
  worst clock pin came to 30.7 ps at TT.

Before and after
----------------

Sign-off figures are those of the whole runs on runs 11 (sign-off 01) and 15.
The flow's own figures are in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 15
   * - core (die), um
     - 123.12 x 112.32 (125.28 x 114.48)
     - 129.60 x 112.32 (131.76 x 114.48)
   * - core area, um2
     - 13,829
     - 14,557
   * - cells, taps and macros, um2
     - 2,959 + 93 + 4,213
     - 2,911 + 94 + 4,213
   * - utilization, base and shrunk
     - 52.5%, 58.8%
     - 49.6%, 55.5%
   * - setup WNS at SS, ps
     - +85.5 (+4.8)
     - +86.2 (+24.3)
   * - hold WNS at FF, ps
     - +12.6 (+7.2)
     - +12.2 (+8.1)
   * - worst clock pin slew at TT, ps
     - 29.4
     - 30.7
   * - gcell edges over capacity at the first global route
     - 120
     - 194
   * - DRC (router, sign-off)
     - 0, 0
     - 0, 0
   * - placed cells, of which hold buffers
     - 21,545, 3,902
     - 20,329, 3,498
   * - SLVT share of the cells
     - 9.4%
     - 14.0%
   * - power, static drop
     - 103.7 mW, 0.68%
     - 103.8 mW, 0.65%

Sign-off
--------

``signoff run signoff/rtr_part.toml`` on run 15, in the work tree with 6
threads, took 18 minutes:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1061 s
   FAIL  goals        2 of 4 items passed, 0 s
         fail pending/utilisation_pct/max: nothing fails under the pending row rtr_part:goals:utilisation_pct/max: remove the row
         fail placed_cells: 20329 (at most 20000) [open: 21,545 placed cells against the plan's 20,000: ...]
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rtr_part (not signed off): 28 passed; failed: goals; open: record; not applicable: frozen, antenna, rebuilt, levels

The utilization passes both bounds (49.59%), so the pending row for it is now
stale and fails as such, and the row for the placed cells still names run 11's
count. Every other check passed, DRC, LVS, gate-level simulation, coverage and
mutants included. The layout was not rebuilt from a clean checkout.

Open
----

- The placed cells stay over the plan's 20,000 (20,329), as listed.
- The tile was laid out around the 125.28 um partition. With the new one it
  grows to about 618.5 um, and its layout has not been rerun here.
- The shrunk revision comes to 55.5% with this run's area, against the
  specification's 56%. It has not been laid out.
