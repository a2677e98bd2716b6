ECO 1 on the tile: master table clock gates
============================================

The top's master congestion table is two ``fakeram7_256x32`` macros (``u_congestion.u_ram_low`` and
``u_ram_high``), each clocked in release 1.0 by a ``BUFx4_ASAP7_75t_L`` of its own beside its clock pin
(``clkbuf_u_congestion_u_ram_low_u_macro`` and ``..._high_u_macro``), fed from the tree's leaf net
``clknet_7_5__f_clk`` (``clknet_10_6__f_clk`` in the shrunk tile). ECO 1 gates each of them by its chip
enable, which is high in 23.1% and 25.6% of the workload's cycles.

``make final-tile-eco1`` and ``make final-tile-shrink-eco1`` run ``flow/rtr_tile_eco1/eco.tcl`` on the
routed release tile of each revision, with the ECO partition's views of the same revision, then stream the
GDS with the ECO partition's GDS. The stage:

- checks that the ECO partition's LEF has the release's pins, outline and obstructions (989 pins, identical
  at both revisions), since the database keeps the abstract that the release was laid out with;
- reads sign-off's extraction of the start database at SS and FF and the functional mode's constraints, so
  that its start reads sign-off's slack (base +43.4 ps setup and +6.7 ps hold with the ECO partition's views);
- replaces each buffer by ``u_congestion.u_ram_*.u_clock_gate.u_icg`` (``ICGx3_ASAP7_75t_L``) on the
  buffer's input net, with ENA on the net at the macro's ``ce_in`` and SE on the nearest leaf of the
  ``scan_en`` tree, placed beside the clock pin;
- repairs setup and hold with buffers and threshold swaps only, legalizes the new cells around the locked
  release cells, and routes the changed nets again incrementally;
- times the result on sign-off's extraction for every net it left alone and on the flow's own for the nets
  it routed again (``flow/common/spef_without.py``), and repairs and routes once more only if that shows a
  miss;
- checks each gate's connections, fills, and writes the database, DEF, netlist, constraints and SPEF.

The stage takes about six minutes a revision on 8 threads, and writes the same DEF on a second run. The
abstract comparison was seen to fail on the shrunk partition's LEF set against the base's (outline and 101
north pins), and ``spef_without.py`` on a listed name that is an instance, not a net.

Gate size
---------

Each candidate was put in the buffer's place on the base tile and timed on sign-off's extraction of
release 1.0 (late arrival of the rising edge at the macro clock pin, in ps):

.. list-table::
   :header-rows: 1

   * - Cell
     - SS, low / high
     - FF, low / high
     - Slew at SS
     - Leaf net at SS
   * - ``BUFx4_ASAP7_75t_L`` (release)
     - 497.0 / 494.3
     - 298.7 / 296.1
     - 63
     - 415.6
   * - ``ICGx3_ASAP7_75t_L``
     - 497.4 / 494.6
     - 298.5 / 295.6
     - 79
     - 421.8
   * - ``ICGx4_ASAP7_75t_L``
     - 490.3 / 487.4
     - 295.9 / 292.9
     - 61
     - 421.8
   * - ``ICGx8DC_ASAP7_75t_L``
     - 480.2 / 475.2
     - 294.6 / 289.3
     - 32
     - 435.7
   * - ``ICGx4_ASAP7_75t_R``
     - 514.4 / 511.3
     - 304.1 / 301.0
     - 75
     - 421.6

We took the ``ICGx3``, which matches the buffer's arrival to within 1.5 ps at both corners. Its clock pin
loads the leaf net as an ``ICGx4``'s does, and the DC gates, whose clock pins are several times larger,
slow the leaf and the registers behind it by 20 ps. The patched RTL instantiates an ``ICGx8DC_ASAP7_75t_R``,
which the equivalence checks take as the same clock gate.

SRAM clock arrival
------------------

Rising edge at the master table's clock pins on sign-off's extraction of each layout, in ps. The ECO's
figures come from sign-off's timing runs of the ECO tiles (``make sram-clocks-tile-eco1`` and
``sram-clocks-tile-shrink-eco1``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Pin
     - Corner
     - Late, release / ECO
     - Early, release / ECO
     - Slew, release / ECO
   * - base
     - ``u_ram_low``
     - SS
     - 497.0 / 498.7
     - 433.2 / 432.9
     - 63.2 / 82.2
   * - base
     - ``u_ram_high``
     - SS
     - 494.3 / 494.4
     - 430.7 / 429.4
     - 63.4 / 81.4
   * - base
     - ``u_ram_low``
     - FF
     - 298.7 / 299.8
     - 261.4 / 261.2
     - 30.7 / 39.4
   * - base
     - ``u_ram_high``
     - FF
     - 296.1 / 295.6
     - 259.2 / 257.8
     - 30.7 / 38.5
   * - shrunk
     - ``u_ram_low``
     - SS
     - 489.8 / 492.6
     - 429.3 / 430.4
     - 62.9 / 81.0
   * - shrunk
     - ``u_ram_high``
     - SS
     - 486.2 / 488.5
     - 426.1 / 427.0
     - 62.9 / 80.9
   * - shrunk
     - ``u_ram_low``
     - FF
     - 300.4 / 301.3
     - 264.1 / 263.7
     - 30.5 / 38.4
   * - shrunk
     - ``u_ram_high``
     - FF
     - 297.0 / 297.3
     - 261.0 / 260.4
     - 30.4 / 38.3

Every arrival is within 2.8 ps of release 1.0, and the slew stays far below the macro's limit of 227 ps. The
twelve leaf buffers that share the gates' input net arrive up to 3.5 ps later at SS and 2.0 ps at FF
(base), since a gate's clock pin is larger than the buffer's input. Each gate's enable has at least 322 ps
of setup at SS and 120 ps of hold at FF at both revisions. Its test enable is held by case analysis in both
modes and reads no check.

In the power run the gated clocks toggle 4.66 x 10^8 (``u_ram_low``) and 5.14 x 10^8 (``u_ram_high``) times a
second, twice the chip enable's duty of 23.3% and 25.7% at 1 GHz.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrunk
   * - cells added (sign-off's frozen check)
     - 2
     - 2
   * - cells removed
     - 2
     - 2
   * - cells resized or moved
     - 0
     - 0
   * - nets routed again by the stage
     - 6
     - 7
   * - nets rerouted (sign-off's frozen check)
     - 45
     - 309
   * - hold cells added
     - 0
     - 0
   * - router violations
     - 0
     - 0

The stage routes again the two new clock nets, the leaf net, the two enable nets and the ``scan_en`` leaf
(two leaves in the shrunk tile). The router also moved the wires of neighbouring nets (39 in the base, 302
in the shrunk tile), which the frozen check counts; no layer or cell of the release is held, so this is
allowed, and the release cells stay where they were. The stage read the flow's extraction for those six or seven nets and sign-off's for the
other 28,260 (base) and 28,495 (shrunk); on the base its reading after the route (setup +43.4 ps, hold
+6.7 ps) equals sign-off's (+43.1 and +6.7), where the flow's extraction alone read +36.7 and +8.5.

Sign-off
--------

Sign-off of release 1.0 (``build/signoff/rtr_tile``, ``build/rtr_tile_shrink/so``) against the ECO tiles,
in ps. The base ECO is the whole run ``build/s6_tile/whole``; the shrunk ECO is the run of its timing,
electrical and frozen checks (``build/s6_tile/quick_shrunk``), on the shrunk ECO partition's first views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release / ECO
     - Shrunk, release / ECO
   * - setup, func, SS
     - +34.7 / +43.1
     - +33.6 / +61.0
   * - hold, func, SS
     - +22.3 / +20.4
     - +33.1 at ECO
   * - hold, func, TT
     - +16.6 / +13.6
     - +17.9 at ECO
   * - hold, func and shift, FF
     - +6.7 / +6.7
     - +7.0 / +5.9
   * - port-register skew
     - 16.0 / 16.9
     - 15.4 at ECO
   * - clock skew
     - 23.7 / 24.1
     - 24.7 at ECO
   * - clock slew at the registers (TT)
     - 25.1 / 25.1
     - 25.4 at ECO

Setup moves with the ECO partition's views: release 1.0's worst path, ``u_qd_copy3.depth_out[130]`` into
``u_part3/qd_depth[130]``, reads +197.8 ps on them (+34.7 on release 1.0's views, and on the ECO tile timed
with those), and the worst is now ``dec2_ready`` into the entry gate of ``u_north2.g_entry[1]``. The hold
losses are at registers clocked through the leaf net that the gates now load: at TT the worst is
``cfg_data[62]`` into ``u_config.pin_op[2]``, whose clock comes through ``clknet_7_5__f_clk``, and in the
shrunk tile at FF ``u_congestion.lookup_slot[2]/SI``. Both stay above zero, so the stage added no hold cell.

The base ECO tile's whole run on the ECO partition's first views (``build/s6_tile/whole``, 49.5 minutes):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          ...  6854 of 6854 registers' next states proved equal to the RTL
   PASS  power        4 of 4 items passed   233.7 mW on the run test=workload, mode func, corner TT
   PASS  drc, lvs, routing, slack, clocks, electrical, gatesim, mutants, bench, coverage
   OPEN  ir           fail drop/VDD: 1.9274 % (at most 1), 13.5 mV at u_part2 (356.4, 89.64)
                      fail drop/VSS: 1.5187 % (at most 1), 10.6 mV at u_part0 (67.419, 89.767)
   FAIL  levels       fail rtr_part: build/s6_part/whole/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for rtr_tile_eco1
   SIGNOFF FAIL rtr_tile_eco1 (not signed off): 28 passed; failed: levels, record; open: ir

Power on the workload run, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0
     - ECO 1
   * - four partitions, each by its own run
     - 414.4
     - 220.2
   * - SRAM allowance of the master table, 2 x 3 mW
     - 6.0
     - 6.0
   * - master table views
     - 5.67
     - 1.60
   * - master table clock buffers or gates
     - 0.029
     - 0.008
   * - other cells of the top
     - 5.92
     - 5.92
   * - total
     - 432.1
     - 233.7

The clock tree's share of the top's cells stays 1.8 mW. The static drop of sign-off's check falls from
3.63% to 1.93% (VDD) with the partitions' lower power, and stays open on its listed row. Our own check
(``make ir-partitions`` on the ECO tile and partition runs) reads 0.701% on VDD and 0.665% on VSS in the
tile (release 0.709% and 0.669%), and at most 0.504% of 3% with each partition's own drop added.

The shrunk ECO tile's whole run (``make signoff-tile-shrink-eco1``, ``build/rtr_tile_shrink_eco1/so``) on
the shrunk ECO partition's run, which passed:

.. code-block:: text

   PASS  frozen, equiv, rtl, crossings, bench, coverage, gatesim, mutants, power, grid, lvs, macros
   PASS  slack, electrical, clocks, constrained, sdc, exceptions, routing
   OPEN  ir           fail drop/VDD: 2.2633 % (at most 1), 15.8 mV at u_part2 (356.4, 83.7)
                      fail drop/VSS: 2.1363 % (at most 1), 15 mV at u_part0 (67.419, 84.198)
   (drc still running when this record was written)

Its power is 234.9 mW (433.2 at release 1.0): four partitions of 55.31 mW, the allowance of 6 mW, 1.60 mW
in the master table's views and 6.03 mW in the other cells. Sign-off's drop reads 2.26% on VDD and 2.14% on
VSS (release 4.25% and 4.01%) on the listed row.

What failed or went unchecked
-----------------------------

The whole runs above were made before the partition's second round and read a scratch copy of the
configuration. The runs that stand are those of the record "ECO 1 sign-off": both ECO tiles' whole runs
through their make targets on the second round's partitions, open only on the listed drop row, with the
levels and record checks passing, and the own checks (flat timing, scan shift, four-state, drop with the
partitions' load) passing on both revisions.

- In the first whole run of the base tile, the levels check failed because the partition run that it read
  had failed its own record check, and the record check failed for the same reason.
- The SRAM clock table and the enable slacks rest on the master table's typical-only view, derated by the
  constraints, and are estimates, as sign-off notes.
