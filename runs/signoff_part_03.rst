Partition sign-off 03: whole run after the placed-cell goal was removed
=====================================================================

A whole ``signoff run signoff/rtr_part.toml -j 6 --record`` at b0b56cb, in a
checkout of its own beside the project, on the partition of layout run 15
(bit-identical to the clean rebuild of 0f05201) and the views written by the
view stage of b0b56cb. The verdict is SIGNOFF PASS, with 28 checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 391 s
   PASS  clocks       10 of 10 items passed, 876 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=15084 ... power_mw=103.79 period_ns=1 setup_slack_ns=0.086223 hold_slack_ns=0.012175
   SIGNOFF PASS rtr_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Lock read N/A, because the checkout beside the project has no locked limits
to compare with; the CI run of the same commit compares them and passes. The
figures written by ``--record`` equal those already in ``runs/signoff.csv``.
The run took about 19 minutes. The die area of 15,084 um2 meets the locked
goal of 15,250 um2.
