ECO 1 on the partition: SRAM clock gates on the routed release databases
========================================================================

ECO 1 gates each register file's read and write clock by the signal on that port's enable pin. On the
layout this is a stage on release 1.0's routed database of each revision, not a new layout. ``make
layout-part-eco1`` and ``make layout-part-shrink-eco1`` (``flow/eco1.mk``) run ``flow/rtr_part_eco1/eco.tcl``
on ``build/rtr_part/6_final.odb`` and ``build/rtr_part_shrink/6_final.odb``, then GDS and the LEF and SS, TT
and FF views as the release's stages make them, into ``build/rtr_part_eco1`` and
``build/rtr_part_shrink_eco1``. Each ECO stage takes about a minute on 8 threads.

The stage reads sign-off's SS and FF parasitics of the start database (``build/signoff/rtr_part/parasitics``
and ``build/rtr_part_shrink/so/parasitics``) and ``constraints/rtr_part.func.sdc``, and turns off the router's
sign-off aim, which the release databases carry (``tools/hooks/eco_timing.tcl``). The start database then
reads +111.9 ps of setup at SS and +6.6 ps of hold at FF, against sign-off's +110.7 and +5.9 ps. The edit is
the same at both revisions, under the same names:

- every register file (8 flowlet banks, 2 replicas) loses its ``clkbuf_sram_*`` buffer, and the buffer's
  input net feeds two ``ICGx5_ASAP7_75t_SL`` gates, ``<bank>.u_ram.u_read_gate.u_icg`` on ``rclk`` (enable
  the net on ``ren_in``) and ``<bank>.u_ram.u_write_gate.u_icg`` on ``wclk`` (enable the net on ``wen_in``);
- each gate's test input joins the nearest leaf of the ``scan_en`` buffer tree;
- the gated clock nets are ``<bank>.u_ram.read_clock`` and ``write_clock``, as in the patched RTL;
- the route RAMs keep their buffers and their free-running clock.

The gates are placed beside their SRAM's clock pins and legalized with every release cell locked. The nets
whose pins changed lose their wires and are routed again by the incremental global route and the detailed
router. Timing is then extracted and repaired (new cells and threshold swaps only, so that no release cell
moves), the repaired nets are routed again, and the stage fills and writes the database, DEF, netlist and
parasitics.

Gate size
---------

The plan's first choice was a gate of the buffer's strength in the buffer's place. ``ICGx8DC`` drives the
pin well, but its clock pin loads the tree with 5.7 fF, against 1.2 fF for the ``BUFx12`` that it replaces,
and each bank brings two of them. The net ``clknet_4_12__f_clk`` that carries banks 4 to 7 went from 19 to
63 fF, its slew at SS from 44 to 114 ps, and the SRAM clocks came up to 21 ps late. The plain ``ICGx5``
loads the tree with 2.1 fF a gate and drives the 25 fF of one clock pin with a slew under the buffer's. We
measured the routed base layout on the layout's own extraction for each candidate:

.. list-table:: SRAM clock arrival against release 1.0, routed base partition (ps)
   :header-rows: 1

   * - Gate
     - SS shift
     - FF shift
     - SS slew
   * - ``ICGx8DC_ASAP7_75t_L`` (sign-off's parasitics)
     - -10.1 to +21.2
     - -7.2 to +18.3
     - 34 to 39
   * - ``ICGx5_ASAP7_75t_L``
     - +2.8 to +14.3
     - -0.6 to +8.2
     - 53 to 59
   * - ``ICGx5_ASAP7_75t_SL``
     - -7.3 to +2.0
     - -4.1 to +4.2
     - 46 to 51

The SLVT gate is the layout's cell. The patched RTL instantiates ``ICGx8DC_ASAP7_75t_R`` in the wrapper,
which has the same function, and the equivalence checks compare the two as clock gates. Twenty SLVT cells
add 0.1 point to the SLVT share.

Two other structures were tried on the shrunk revision and dropped. Keeping each SRAM's buffer in the tree
and hanging both gates behind it leaves the tree as it was, but puts every SRAM clock 18 to 22 ps late at SS
and 11 to 14 ps at FF. A double-width rule on the long clock net of the shrunk upper banks was written by the
router mostly as taper, and made those banks later (+17.5 ps at FF).

Hold
----

On sign-off's parasitics the gates took the base's worst hold at FF from +5.9 to +4.7 ps, at
``fields4[11]$_DFF_P_/D``, whose capture clock hangs below ``clknet_4_3__f_clk``. That net now carries
the gates of banks 0 to 2. Flat timing reads hold inside a partition up to 6 ps worse than the partition
alone, so the ECO's repair keeps 7 ps at the ends that it pads (``ECO1_HOLD_MARGIN``). The repair adds
these hold cells, by the classes of ``flow/common/hold_cells.tcl``:

.. list-table:: Hold cells that the ECO adds
   :header-rows: 1

   * - Revision
     - Register data inputs
     - Scan inputs
     - Other classes
     - Release 1.0's hold cells
   * - base
     - 2 (``fields4[11]``, ``u_flowlet_pipe.tag4[11]``)
     - 0
     - 0
     - 1,603
   * - shrunk
     - 4 (``fields7[*]``, behind existing hold cells)
     - 3
     - 0
     - 1,891

Sign-off
--------

We ran ``signoff run signoff/rtr_part_eco1.toml --only slack,clocks,electrical,frozen,parasitics,sdc,constrained
--out build/s6_part/t2`` on the first routed layout with the SLVT gate, then the whole run on the final one
(``--out build/s6_part/whole``). Every check of the whole run passed except ``record``::

   PASS  frozen       6 of 6 items passed, 129 s
           note: placement: frozen.except allows 10 changes
   PASS  slack        36 of 36 items passed, 131 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rtr_part_eco1: run once with --record, and commit it
   SIGNOFF FAIL rtr_part_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The shrunk ECO's whole run (``signoff run signoff/rtr_part_shrink_eco1.toml --out build/s6_part/shrink_whole``)
ended the same way, 29 checks passed and ``record`` failed. Its worst hold at FF fell from +10.2 to +6.7 ps,
although the ECO's repair read +7.2 ps on the layout's own extraction.

.. list-table:: Release 1.0 and ECO 1, sign-off figures
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base ECO 1
     - Shrunk 1.0
     - Shrunk ECO 1
   * - Setup, functional mode, SS (ps)
     - +110.7
     - +107.6
     - +70.9
     - +70.3
   * - Hold, both modes, FF (ps)
     - +5.9
     - +6.0
     - +10.2
     - +6.7
   * - Hold, TT (ps)
     - +12.1
     - +13.0
     - +21.0
     - +18.4
   * - Clock skew / port skew (ps)
     - 42.3 / 18.1
     - 46.2 / 21.6
     - 52.4 / 16.8
     - 57.4 / 15.6
   * - Clock slew (ps)
     - 31.0
     - 31.1
     - 33.3
     - 34.3
   * - Power (mW)
     - 103.6
     - 55.0
     - 103.9
     - 55.3
   * - SRAM views' own power (mW)
     - 60.8
     - 12.5
     - 60.9
     - 12.5
   * - Allowance, 3 mW a macro (mW)
     - 36.0
     - 36.0
     - 36.0
     - 36.0
   * - Cells (mW)
     - 6.8
     - 6.6
     - 7.0
     - 6.8
   * - Clock buffers ``clkbuf_*`` (mW)
     - 1.58
     - 1.29
     - 1.58
     - 1.30
   * - SRAM clock gates (mW)
     - 0
     - 0.05
     - 0
     - 0.06
   * - Static drop VDD / VSS (%)
     - 0.56 / 0.64
     - 0.25 / 0.40
     - 0.60 / 0.64
     - 0.27 / 0.41
   * - Utilization (%)
     - 48.51
     - 48.53
     - 54.57
     - 54.60
   * - Cells added / removed / resized / moved
     -
     - 22 / 10 / 0 / 0
     -
     - 27 / 10 / 0 / 0
   * - Nets routed again
     -
     - 71
     -
     - 164
   * - DRC markers
     - 0
     - 0
     - 0
     - 0

Power is on the workload run at TT in functional mode, and rests on the SRAMs' typical-only views and the
specification's 3 mW a macro, so it is an estimate. The views' own power, per macro, from
``power/instances.tsv`` of the base runs:

.. list-table:: SRAM views' power per macro, base partition (mW)
   :header-rows: 1

   * - Macro
     - Release 1.0
     - ECO 1
   * - ``g_bank[0]`` to ``g_bank[7]``
     - 5.51 to 5.52 each, 44.1
     - 0.46 to 0.69, 4.6
   * - ``g_replica[0]``, ``g_replica[1]``
     - 5.52, 5.52
     - 0.95, 1.24
   * - ``u_route_a``, ``u_route_b`` (not gated)
     - 2.83, 2.85
     - 2.83, 2.85
   * - All twelve
     - 60.8
     - 12.5

SRAM clock arrival
------------------

``make sram-clocks-part-eco1`` times each SRAM clock pin on release 1.0's layout and on the ECO's, one corner a
session, each on sign-off's extraction of that layout (``ECO1_BASE_SIGNOFF_DIR``, here
``build/s6_part/whole``), and fails where a pin moved by more than 10 ps or its slew is over the view's 227
ps. It was seen to fail on the ``ICGx8DC`` layout (21 misses). On the base every pin is within 7.3 ps:

.. table:: SRAM clock pins of the base partition, rising edge, late arrival and slew (ps)

   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================
   Pin                              SS before  SS after  Shift  SS slew before / after  FF before  FF after  Shift  FF slew before / after  Driver after
   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================
   g_bank[0].u_ram.u_macro/rclk     256.2      255.9     -0.3   49.9 / 46.7             151.7      153.6     +1.9   28.4 / 25.2             ICGx5_ASAP7_75t_SL
   g_bank[0].u_ram.u_macro/wclk     255.5      255.7     +0.2   49.6 / 46.3             151.1      153.3     +2.2   27.8 / 24.8             ICGx5_ASAP7_75t_SL
   g_bank[1].u_ram.u_macro/rclk     256.4      255.3     -1.1   54.3 / 50.0             151.6      152.1     +0.5   33.4 / 28.2             ICGx5_ASAP7_75t_SL
   g_bank[1].u_ram.u_macro/wclk     256.5      255.0     -1.5   54.4 / 49.1             151.7      152.0     +0.3   33.4 / 27.4             ICGx5_ASAP7_75t_SL
   g_bank[2].u_ram.u_macro/rclk     253.1      249.1     -4.0   50.2 / 46.8             148.7      146.4     -2.3   28.7 / 25.2             ICGx5_ASAP7_75t_SL
   g_bank[2].u_ram.u_macro/wclk     252.4      249.1     -3.3   49.9 / 47.0             148.1      146.3     -1.8   28.1 / 25.4             ICGx5_ASAP7_75t_SL
   g_bank[3].u_ram.u_macro/rclk     248.8      241.5     -7.3   54.0 / 49.1             147.4      143.3     -4.1   33.1 / 27.6             ICGx5_ASAP7_75t_SL
   g_bank[3].u_ram.u_macro/wclk     248.9      242.8     -6.1   54.0 / 51.3             147.4      144.1     -3.3   33.2 / 29.7             ICGx5_ASAP7_75t_SL
   g_bank[4].u_ram.u_macro/rclk     263.6      266.1     +2.5   49.8 / 46.8             161.2      165.6     +4.4   28.1 / 25.2             ICGx5_ASAP7_75t_SL
   g_bank[4].u_ram.u_macro/wclk     264.3      266.1     +1.8   50.1 / 46.9             161.8      165.6     +3.8   28.6 / 25.2             ICGx5_ASAP7_75t_SL
   g_bank[5].u_ram.u_macro/rclk     265.1      265.1     +0.0   54.2 / 48.4             162.3      164.1     +1.8   33.3 / 26.8             ICGx5_ASAP7_75t_SL
   g_bank[5].u_ram.u_macro/wclk     265.2      266.6     +1.4   54.2 / 51.6             162.4      165.1     +2.7   33.4 / 30.3             ICGx5_ASAP7_75t_SL
   g_bank[6].u_ram.u_macro/rclk     261.0      259.5     -1.5   50.3 / 47.1             158.4      157.9     -0.5   28.8 / 25.5             ICGx5_ASAP7_75t_SL
   g_bank[6].u_ram.u_macro/wclk     260.3      259.5     -0.8   50.0 / 47.0             157.8      157.9     +0.1   28.3 / 25.5             ICGx5_ASAP7_75t_SL
   g_bank[7].u_ram.u_macro/rclk     265.4      264.3     -1.1   54.2 / 49.7             162.5      162.6     +0.1   33.4 / 27.9             ICGx5_ASAP7_75t_SL
   g_bank[7].u_ram.u_macro/wclk     265.5      263.6     -1.9   54.3 / 48.8             162.6      162.2     -0.4   33.5 / 27.3             ICGx5_ASAP7_75t_SL
   g_replica[0].u_ram.u_macro/rclk  273.4      272.8     -0.6   50.6 / 48.0             167.0      167.6     +0.6   29.1 / 26.3             ICGx5_ASAP7_75t_SL
   g_replica[0].u_ram.u_macro/wclk  272.7      273.1     +0.4   50.3 / 47.7             166.5      168.1     +1.6   28.6 / 26.0             ICGx5_ASAP7_75t_SL
   g_replica[1].u_ram.u_macro/rclk  272.7      271.8     -0.9   49.2 / 45.9             166.5      167.0     +0.5   27.6 / 24.2             ICGx5_ASAP7_75t_SL
   g_replica[1].u_ram.u_macro/wclk  272.0      271.8     -0.2   49.0 / 45.7             165.9      167.1     +1.2   27.1 / 24.1             ICGx5_ASAP7_75t_SL
   u_route_a.u_macro/clk            263.1      263.1     +0.0   28.4 / 28.4             161.5      161.5     +0.0   16.0 / 16.0             BUFx12_ASAP7_75t_L
   u_route_b.u_macro/clk            264.6      264.6     +0.0   30.2 / 30.2             162.9      162.9     +0.0   18.1 / 18.1             BUFx12_ASAP7_75t_L
   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================

On the shrunk revision the banks of the upper row miss at FF, by up to 2.8 ps:

.. table:: SRAM clock pins of the shrunk partition, rising edge, late arrival and slew (ps)

   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================
   Pin                              SS before  SS after  Shift  SS slew before / after  FF before  FF after  Shift  FF slew before / after  Driver after
   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================
   g_bank[0].u_ram.u_macro/rclk     261.7      256.5     -5.2   49.9 / 46.6             155.5      153.7     -1.8   28.4 / 25.1             ICGx5_ASAP7_75t_SL
   g_bank[0].u_ram.u_macro/wclk     261.1      256.1     -5.0   49.6 / 46.2             154.9      153.4     -1.5   27.8 / 24.6             ICGx5_ASAP7_75t_SL
   g_bank[1].u_ram.u_macro/rclk     263.5      264.1     +0.6   54.5 / 50.6             152.2      154.3     +2.1   33.6 / 28.9             ICGx5_ASAP7_75t_SL
   g_bank[1].u_ram.u_macro/wclk     263.6      263.5     -0.1   54.5 / 49.1             152.3      154.0     +1.7   33.7 / 27.5             ICGx5_ASAP7_75t_SL
   g_bank[2].u_ram.u_macro/rclk     260.0      259.1     -0.9   49.9 / 47.4             148.9      149.7     +0.8   28.3 / 25.6             ICGx5_ASAP7_75t_SL
   g_bank[2].u_ram.u_macro/wclk     259.3      258.9     -0.4   49.6 / 48.1             148.3      149.3     +1.0   27.8 / 26.4             ICGx5_ASAP7_75t_SL
   g_bank[3].u_ram.u_macro/rclk     261.8      262.0     +0.2   54.4 / 53.4             150.4      151.7     +1.3   33.4 / 32.1             ICGx5_ASAP7_75t_SL
   g_bank[3].u_ram.u_macro/wclk     261.9      260.8     -1.1   54.4 / 50.5             150.5      150.9     +0.4   33.5 / 28.8             ICGx5_ASAP7_75t_SL
   g_bank[4].u_ram.u_macro/rclk     271.4      280.0     +8.6   49.8 / 47.2             164.7      177.5     +12.8  28.2 / 25.6             ICGx5_ASAP7_75t_SL
   g_bank[4].u_ram.u_macro/wclk     272.1      280.0     +7.9   50.1 / 47.3             165.3      177.5     +12.2  28.7 / 25.6             ICGx5_ASAP7_75t_SL
   g_bank[5].u_ram.u_macro/rclk     272.9      279.6     +6.7   54.1 / 49.6             165.9      176.8     +10.9  33.4 / 27.9             ICGx5_ASAP7_75t_SL
   g_bank[5].u_ram.u_macro/wclk     272.9      279.6     +6.7   54.2 / 49.2             165.9      176.8     +10.9  33.5 / 27.8             ICGx5_ASAP7_75t_SL
   g_bank[6].u_ram.u_macro/rclk     269.4      276.0     +6.6   49.8 / 47.5             162.7      173.3     +10.6  28.1 / 25.9             ICGx5_ASAP7_75t_SL
   g_bank[6].u_ram.u_macro/wclk     270.1      276.0     +5.9   50.1 / 47.4             163.3      173.3     +10.0  28.6 / 25.9             ICGx5_ASAP7_75t_SL
   g_bank[7].u_ram.u_macro/rclk     267.8      270.5     +2.7   54.1 / 54.9             160.7      166.0     +5.3   33.0 / 33.2             ICGx5_ASAP7_75t_SL
   g_bank[7].u_ram.u_macro/wclk     267.9      269.0     +1.1   54.1 / 50.0             160.7      165.3     +4.6   33.1 / 28.3             ICGx5_ASAP7_75t_SL
   g_replica[0].u_ram.u_macro/rclk  254.6      247.6     -7.0   50.1 / 47.9             148.0      144.1     -3.9   28.5 / 26.3             ICGx5_ASAP7_75t_SL
   g_replica[0].u_ram.u_macro/wclk  254.0      250.6     -3.4   49.8 / 48.5             147.4      147.3     -0.1   28.0 / 27.0             ICGx5_ASAP7_75t_SL
   g_replica[1].u_ram.u_macro/rclk  255.4      249.5     -5.9   49.2 / 45.5             149.0      146.7     -2.3   27.6 / 24.0             ICGx5_ASAP7_75t_SL
   g_replica[1].u_ram.u_macro/wclk  254.7      250.3     -4.4   48.9 / 46.4             148.3      147.5     -0.8   27.1 / 25.0             ICGx5_ASAP7_75t_SL
   u_route_a.u_macro/clk            245.9      245.9     +0.0   28.3 / 28.3             145.9      145.9     +0.0   16.1 / 16.1             BUFx12_ASAP7_75t_L
   u_route_b.u_macro/clk            247.4      247.4     +0.0   30.0 / 30.0             147.4      147.4     +0.0   18.2 / 18.2             BUFx12_ASAP7_75t_L
   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================

What failed or was not checked
------------------------------

- ``record`` fails in both whole runs until a run with ``--record`` writes the ECO configurations' rows into
  ``runs/signoff.csv``.
- On the shrunk revision five clock pins of ``g_bank[4]`` to ``g_bank[6]`` come 10.6 to 12.8 ps later
  than release 1.0's at FF (within 8.6 ps at SS), over the plan's 10 ps. Banks 4 to 7 there hang from
  ``clknet_4_5__f_clk``, a ``BUFx8`` net of 111 um, and their eight gates take its pin load from 4.6 to 17 fF.
  The gates' clock inputs see 66 to 99 ps of slew at FF and arrive 17.6 ps after the buffers' did, of which
  the gate wins back 2.6 ps. Hold at those SRAMs' inputs at FF stays at +60.3 ps (release 1.0 +66.8), and
  sign-off passes. An SLVT driver on that net gains 2.7 ps at FF but 13 ps at SS, which would put bank 7
  10 to 12 ps early at SS, and a larger driver has no room in its row. The next layout should give the
  upper bank row a clock net of its own.
- The whole runs were made before the configurations gained the SRAM clock checker as an extra bench and the
  fault of review row E2, so ``faults`` read not applicable there. On the base we ran those two groups again
  afterwards (``--only bench,faults --out build/s6_part/fb``), and both passed; the shrunk configuration has
  not run them. The release's own fault (the routing-layer setting of the floorplan check) concerns the
  release placement, which the ECO keeps, and is not listed.
- The tile's flat timing on the ECO partitions was not run here, so the 7 ps hold margin is not yet
  confirmed at the tile.
