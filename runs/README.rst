Layout runs of rtr_part
=======================

Each run below went through the partition's layout flow (``flow/flow.mk``) from a synthesized netlist. WNS
and TNS are setup at SS, hold is the worst hold slack at FF, both from the flow's own timing (estimated
wires up to global routing, the router's extraction after it). Overflow counts the gcell edges over their
adjusted capacity at the first global route. Area is cells with taps plus macros, and utilization that area
over the core. The records hold the paths, the diagnosis and the fix of the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Util.
   * - 00
     - stand-in, 8,015 cells
     - dry run of the scripts
     - clock tree
     - -2.9
     - -5.7
     - -7.0
     - not run
     - not run
     - 6,331
     - 43%
   * - 01
     - first, about 12,000 cells
     - first floorplan
     - detailed route
     - -203.8
     - -1,671.5
     - -3.0
     - 318
     - 971
     - not kept
     - not kept
   * - 02
     - 11,433 cells
     - bank rows 8.64 um apart, east corridor
     - detailed route
     - -25.9
     - -160.6
     - +1.3
     - 158
     - 610
     - 6,876
     - 51%
   * - 03
     - 12,772 cells
     - pin channels moved 0.216 um
     - detailed route
     - -28.6
     - -423.8
     - -4.2
     - 148
     - 681
     - 7,058
     - 51%
   * - 04
     - 12,772 cells
     - pin edges on the 48 nm grid, routability-driven placement
     - detailed route
     - +2.8
     - 0
     - +0.7
     - 68
     - 88
     - 7,053
     - 51%
   * - 05
     - 12,772 cells
     - halos 2.16 and 1.08 um
     - detailed route
     - +1.6
     - 0
     - +4.0
     - 153
     - 78
     - 7,103
     - 51%
   * - 06
     - 12,772 cells
     - M5 keep-out inside the SRAM pin edges
     - GDS and views
     - +5.2
     - 0
     - +8.3
     - 29
     - 0
     - 7,102
     - 51%
   * - 07
     - 12,800 cells
     - route pair south (floorplan of run 06)
     - placement
     - -42.7
     - -450.1
     - -43.3
     - not run
     - not run
     - 6,805
     - 49%
   * - 08
     - 12,800 cells
     - replica pair south
     - placement
     - -20.2
     - -39.1
     - -38.7
     - not run
     - not run
     - 6,795
     - 49%
   * - 10
     - 12,800 cells
     - floorplan of run 08, to the end
     - GDS and views
     - +6.6
     - 0
     - +6.8
     - 84
     - 0
     - 7,167
     - 52%
   * - 11
     - 12,836 cells
     - port buffers, clock slew aim and cluster size
     - GDS and views
     - +4.8
     - 0
     - +7.2
     - 120
     - 0
     - 7,265
     - 52.5%
   * - 12
     - 12,836 cells
     - growth 1.32, 129.6 um core
     - GDS and views
     - +18.5
     - 0
     - +5.0
     - 226
     - 0
     - 7,215
     - 49.6%
   * - 13
     - 12,836 cells
     - growth 1.299, 128.52 um core, macro kept inside the core
     - GDS and views
     - +6.2
     - 0
     - +6.3
     - 281
     - 0
     - 7,309
     - 50.6%
   * - 14
     - 12,836 cells
     - growth 1.32, the mean of runs 11 to 13 (repeats run 12)
     - GDS and views
     - +18.5
     - 0
     - +5.0
     - 226
     - 0
     - 7,215
     - 49.6%
   * - 15
     - 12,836 cells
     - clock-tree leaves kept on their side of a macro
     - GDS and views
     - +24.3
     - 0
     - +8.1
     - 194
     - 0
     - 7,219
     - 49.6%
   * - 17
     - 12,836 cells
     - scan chains stitched again by clock leaf after the tree, hold repair without padding of met ends
     - GDS and views
     - +8.7
     - 0
     - +5.2
     - 295
     - 0
     - 7,061
     - 48.5%

Runs 01 to 05 stopped at detailed routing: their figures are those after repair on global routes, with the
router's violations at the end. Runs 06 and 10 to 17 ran to the end: their figures are from the final
extraction, and run 17 is the layout of release 1.0. Hold at
placement is before the clock tree and its repair.

Records:

- ``00_dry_run.rst``: the SRAMs' clock buffers and the hold margin.
- ``01_first_route.rst``: runs 01 and 02, the routing channel between the bank rows.
- ``02_pin_access.rst``: runs 03 to 06, the pins of the west-facing SRAMs.
- ``03_replica_south.rst``: runs 07 and 08, the queue-depth pull.
- ``04_ci_gate.rst``: the gate's checks, each seen to fail on a bad input.
- ``05_first_final.rst``: runs 10 and 11, sign-off's port and clock-slew faults, the key paths.
- ``06_half_utilization.rst``: runs 12 to 15, the core widened to 50% and the clock leaves across a macro.

Layout runs of rtr_tile
=======================

Each run below went through the tile's layout flow (``flow/tile.mk``). Columns are read as above: WNS and TNS
are setup at SS and hold the worst hold slack, from the flow's own timing; overflow counts the gcell edges over
their adjusted capacity at the last global route, with those within 40 um of the monitor keep-out in
brackets. Area is the tile's own cells (partitions and master table left out). Every figure rests on a
partition abstract and the master table's typical-only view, and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile 01
     - stand-in, 18,126 cells; stand-in partition
     - dry run of the scripts
     - global route
     - -67.2
     - -6,938
     - -49.1
     - 396 (124)
     - not run
     - 6,750
   * - tile 02
     - 16,382 cells; stand-in partition
     - first real netlist
     - clock tree, stopped
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 4,143
   * - tile 03
     - 16,382 cells; stand-in partition
     - nets past the keep-out
     - global route
     - -366.9
     - -230,428
     - -6.5
     - 57 (10)
     - not run
     - 5,338
   * - tile 04
     - 16,382 cells; partition trial
     - partition views, aim at sign-off
     - global route
     - -473.1
     - -531,811
     - +0.1
     - 115 (23)
     - not run
     - 5,168
   * - tile 05
     - 16,400 cells; partition views
     - no aim, hold buffers at inputs
     - detailed route
     - -31.1
     - -2,928
     - +4.1
     - 20 (0)
     - 143
     - 4,931
   * - tile 06
     - 16,400 cells; partition views
     - M6 straps clear of the partition pin edge
     - detailed route
     - +83.8
     - 0
     - -43.1
     - 164 (9)
     - 0
     - 4,465
   * - tile 07
     - 16,503 cells; partition views
     - repair on extracted wires, fill, GDS
     - GDS
     - -6.4
     - -33.1
     - -0.8
     - 28 (3)
     - 0
     - 5,040
   * - tile 08
     - 16,503 cells; partition views
     - longer repair on extracted wires
     - GDS
     - -120.5
     - -2,066
     - +0.4
     - 28 (3)
     - 0
     - 5,046
   * - tile 09
     - 16,340 cells; partition views
     - the flow of run 07 on a later netlist
     - GDS
     - +2.3
     - 0
     - +8.1
     - 26 (1)
     - 0
     - 4,687
   * - tile 11
     - 16,340 cells; partition views of run 09
     - estimates by the extraction rules, memory clock buffers, setup in hand
     - GDS
     - +32.2
     - 0
     - +3.3
     - 52
     - 0
     - not kept
   * - tile 12
     - 16,340 cells; wider partition
     - the 131.76 um partition, resizing only at global route
     - GDS
     - +36.4
     - 0
     - -1.0
     - 33
     - 0
     - not kept
   * - tile 13
     - 16,508 cells; wider partition
     - one buffer on each net over its slew limit, repair after routing for setup and hold only
     - GDS
     - +41.5
     - 0
     - +8.0
     - not read
     - 0
     - not kept
   * - tile 14
     - 16,508 cells; wider partition
     - a buffer on each net past 80% of its slew limit
     - GDS
     - +42.9
     - 0
     - +6.7
     - 144
     - 0
     - not kept
   * - tile 15
     - netlist at da602e8; wider partition
     - scan chains balanced by location at the tile
     - clock tree
     - +25.6
     - 0
     - +3.8
     - not run
     - not run
     - not kept
   * - tile 16
     - netlist at b0b56cb; wider partition
     - clock buffers before each partition's pin, balanced on its mean register insertion
     - GDS
     - +29.0
     - 0
     - +4.6
     - 88
     - 0
     - not kept
   * - tile 17
     - netlist at e0597bf; partition run 17
     - hold repair without padding of met ends; sign-off missed hold at FF by 1.2 ps
     - GDS
     - +33.6
     - 0
     - +2.1
     - 85 (12)
     - 0
     - not kept
   * - tile 18
     - as run 17
     - hold margin of 5 ps on routed wires, last marker repair; the shrunk tile of these scripts missed port hold in sign-off
     - GDS
     - +39.8
     - 0
     - +5.1
     - 85 (12)
     - 0
     - not kept
   * - tile 19
     - as run 17
     - hold margin of 10 ps on routed wires
     - GDS
     - +34.9
     - 0
     - +9.7
     - 85 (12)
     - 0
     - not kept
   * - tile 20
     - as run 17
     - repair keeps the synthesized logic, at both revisions
     - GDS
     - +25.3
     - 0
     - +9.9
     - 101 (7)
     - 0
     - not kept

Tile runs 01 to 04 stopped at global routing and their figures are those after repair on global routes; runs
05 to 14 and 16 went on to the detailed route, and 07 to 14 and 16 to the GDS, with the figures of the final
extraction. Runs 11 to 16 count overflow at the global route after repair, and their cell area was not kept.
Run 15 stopped at the clock tree. Run 20 is the tile layout of release 1.0 (``signoff_05_release.rst``).

Records of the tile:

- ``tile_01_dry_run.rst``: the scripts on stand-ins, and the M6 band built by temporary blockages.
- ``tile_02_hold_at_inputs.rst``: hold at the tile's inputs under the tree's derate.
- ``tile_03_keepout_route.rst``: the nets past the monitor keep-out (design review R12).
- ``tile_04_partition_views.rst``: the partition's own views, and the copies placed as their inverters.
- ``tile_05_first_route.rst``: the first detailed route and the M6 straps at the partition pin edge.
- ``tile_06_clean_route.rst``: a detailed route without markers.
- ``tile_07_post_route_repair.rst``: repair on extracted wires, the final SPEF and the GDS merge.
- ``tile_08_longer_repair.rst``: a longer repair that lost setup at the final extraction.
- ``tile_09_met_at_final.rst``: timing met on the final extraction.
- ``tile_10_routed_tree.rst``: the routed tree evened out, tried on run 09's database; the make run stopped.
- ``tile_11_estimates_by_rules.rst``: clock wires estimated by the extraction rules, and setup at the configuration inputs.
- ``tile_12_wider_partition.rst``: the tile on the 131.76 um partition, and the slew misses on long spine nets.
- ``tile_13_route_repair.rst``: repair on routed wires without its own slew aims.
- ``tile_14_final.rst``: the final layout on the wider partition, with sign-off's timing, clock and electrical checks.
- ``tile_15_scan_balance.rst``: the tile's scan chains balanced, 1,700 to 1,321 shift cycles, and a reorder after placement that cost hold buffers.
- ``tile_16_partition_clock.rst``: the partitions' clock arrival traced to the latest-register insertion of their views, and balanced on the mean.

Sign-off runs
=============

- ``signoff_part_01.rst``: the partition's first whole run from a clean checkout.
- ``signoff_part_02.rst``: the partition at 49.6%, with its figures recorded in ``signoff.csv``.
- ``signoff_tile_01.rst``: the tile's first whole run from a clean checkout, stopped before DRC ended.
- ``signoff_tile_01a_gatesim.rst``: the cause of that run's gate-level failure.
- ``signoff_tile_01b_constraints.rst``: shift-mode hold, the shift crossing entry and the partitions' scan inputs.
- ``signoff_03_make.rst``: ``make signoff`` from a clean checkout at 0f05201, both levels and the own checks.
- ``signoff_part_03.rst``: the partition's whole run at b0b56cb, SIGNOFF PASS once the placed-cell goal was removed.
- ``ir_partition_load.rst``: the tile's static drop with each partition's load at its strap crossings (0.66% and 0.68%), and the check failing on a copy with one M6 strap left over a partition.
- ``signoff_04_release.rst``: ``make signoff`` of both revisions from a clean checkout at c3c13ba: both partitions SIGNOFF PASS, the base tile open only on the listed static-drop row, the shrunk tile failing its frozen logic check; every own check passed, and the hand-off folders were built.
- ``signoff_05_release.rst``: release 1.0, ``make signoff`` of both revisions from a clean checkout at 292d4ed: both partitions SIGNOFF PASS, both tiles open only on the listed static-drop row with our own drop check passing, every own check passed, the hand-off folders built.
- ``drc_seeds.rst``: DRC with two further seeds at each level, no marker.
- ``part_16_hold_by_cause.rst``: hold cells by cause at both levels, and repair without padding plus scan chains stitched by clock leaf, which halve the partition's count in trials that did not land.
- ``part_17_hold_landed.rst``: hold repair without padding of met ends and the partition's chains stitched by clock leaf, in the flow: 1,603 hold cells in the partition (was 3,498) and 1,849 in the tile (was 3,039), and the tile's sign-off hold miss of run 17 that set its routed hold margin.
- ``shrink_01_partition.rst``: the shrunk partition in three layouts, and what the frozen check found.
- ``shrink_02_tile.rst``: the shrunk tile's layouts, its router markers, and the port hold that sign-off reads up to 8.5 ps below the flow, which set both tiles' routed hold margin at 10 ps.
- ``extraction_probe.rst``: the tile's hold at FF on the flow's parasitics and on sign-off's (+9.93 and +6.70 ps on tile run 20), the capacitance that sets them apart, and the via resistance that was suspected and ruled out.
- ``timer_correlation.rst``: release 1.0's partition timed in the flow's tool case by case against sign-off: the router's sign-off aim reads setup at the SRAM inputs about 150 ps and hold about 95 ps below sign-off (+8.7 against +169.1 ps at ``wdata_in[59]``), and with it off, sign-off's parasitics and the mode SDC the tool reads sign-off within 0.4 ps; what the repairs of release 1.0 spent on it, and what the ECO stage times with.
- ``eco1_partition.rst``: ECO 1 on the routed partition databases of both revisions: each register file's clock buffer replaced by a read and a write gate (``ICGx5`` in SLVT, chosen over ``ICGx8DC``, whose clock pin load put the SRAM clocks up to 21 ps late), timed on sign-off's parasitics; in a second round the repair reads sign-off's extraction of the start for every net it left alone, and copies of two leaf buffers bring the shrunk upper banks' clocks within 10 ps of release 1.0; both partitions from about 104 to 55 mW and SIGNOFF PASS, with the SRAM clock and register leaf arrival tables at SS and FF and the enable slack at the gates.
- ``eco1_lockstep.rst``: release 1.0's RTL and the patched RTL in lockstep on the twelve tests of the locked testbench, every output port of the tile and of each partition the same in every cycle, and the comparison failing on the replica gate fault of review row E2 in eleven of the twelve tests.
- ``eco1_tile.rst``: ECO 1 on the routed tiles of both revisions: each master table macro's ``BUFx4`` clock buffer replaced by an ``ICGx3`` gate on its chip enable, the SRAM clocks within 2.8 ps of release 1.0 at SS and FF, no hold cell, 6 and 7 nets routed again, and the base ECO tile's whole sign-off run (233.7 mW against 432.1, open on the listed drop row, failing only on the partition run's record check and its own).
- ``eco1_signoff.rst``: whole sign-off runs of the four ECO 1 configurations through their make targets with ``--record`` on release 1.0's build: both ECO partitions SIGNOFF PASS, both ECO tiles open only on their listed drop rows (1.93% and 2.26%), power 55.0 and 55.3 mW a partition and 233.7 and 234.9 mW a tile, and every own check passing on both revisions.
- ``signoff_06_release11.rst``: release 1.1 (commit 05af51e), ``make signoff`` of release 1.0 and ECO 1 at both revisions from a clean checkout: all four partitions SIGNOFF PASS, all four tiles open only on their listed static-drop rows with our own drop check passing, power goals met, every own check passed, release 1.1's hand-off folders built; every final DEF identical to the earlier runs'.
- ``eco1_drc_seeds.rst``: DRC with seeds 2 and 3 on each of the four ECO 1 layouts, all eight runs clean.
- ``handoff_01_views.rst``: the tile's views, the hand-off folders and the north pin map on copies of tile run 16 and the first shrunk tile, the map failing on swapped and missing pins, and ``make handoff`` from a clean checkout passing at 3f55a55.
- ``handoff_02_standalone_sdc.rst``: the hand-off's ``LEVEL.sdc`` with the port budgets' reference pins written out per corner and mode, read alone on the hand-off netlist and parasitics of release 1.0 and compared with ``at_mean_arrival`` in every session, failing first on the propagated clock that the call sets and then on a pin of the wrong corner.
- ``own_checks_first_layouts.rst``, ``own_checks_real_layouts.rst`` and ``own_checks_bad_inputs.rst``: the
  project's own checks on the layouts and on bad inputs.
- ``rec_01_aim_choice.rst``: release 1.2's timing model, by the correlation record's method: on release 1.0's final partition ``-placed`` and ``-plain`` read as the aim turned off (setup 12.8 and 13.0 ps, hold 2.8 and 2.9 ps below sign-off, mean), on release 1.2's base partition after the tree within 8 ps (setup median) and 0.5 ps (hold median) of sign-off where release 1.0's aim reads 240 and 95 ps below, and the final stage with no endpoint more than 3 ps better than sign-off.
- ``rec_02_layouts.rst``: release 1.2's four configurations in the working build: both partitions SIGNOFF PASS (15,730 and 15,863 placed cells, 430 and 431 hold cells, 4.8% and 7.8% SLVT, 54.78 and 54.92 mW), the base tile open only on its listed drop row with 699 own hold cells, the shrunk tile's last repair not closing; the first layouts' pin, SRAM clock gate and tile repair faults and their fixes, and the frozen check failing on a moved pin.
- ``rec_03_earlier_releases.rst``: releases 1.0 and 1.1 rebuilt after release 1.2's changes to shared scripts, every final DEF and netlist identical to sign-off 06's.
- ``signoff_07_release12.rst``: release 1.2 (commit 586e549), ``make signoff`` from a clean checkout in 169 minutes: both recovery partitions SIGNOFF PASS, both recovery tiles open only on their listed static-drop rows with our own drop check passing, every recovery goal met, two further DRC seeds on each layout clean, listed misses for the SRAM clock offsets, the tiles' correlation band and the base tile's port-register skew (30.07 ps against 30); the final correlation table, each tile proved equal to release 1.1's, release 1.2's hand-off folders built.
- ``eco2_tests.rst``: ECO 2, a FLOWLET write in traffic: the threshold read four edges after the stamp, its fix (the threshold carried with the stamp), ``flowlet_write`` missing the sixteen cases of release 1.2's RTL and none after the fix, ``score_write`` passing on both and failing on its planted fault, and the twelve runs in lockstep with release 1.2's RTL.
- ``signoff_08_release13.rst``: release 1.3, ``make signoff`` in a fresh clone at 458cd05 (stopped after 95 minutes on the shrunk tile's V0.M1.AUX.3 marker) and again at d22695d after the tile repair's fix for crossings over a V0: both recovery partitions SIGNOFF PASS, both recovery tiles open only on their listed static-drop rows, every recovery goal met, the shrunk tile's port-register skew and two flat-timing readings listed.
