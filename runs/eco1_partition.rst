ECO 1 on the partition: SRAM clock gates on the routed release databases
========================================================================

ECO 1 gates each register file's read and write clock by the signal on that port's enable pin. On the
layout this is a stage on release 1.0's routed database of each revision, not a new layout. ``make
layout-part-eco1`` and ``make layout-part-shrink-eco1`` (``flow/eco1.mk``) run ``flow/rtr_part_eco1/eco.tcl``
on ``build/rtr_part/6_final.odb`` and ``build/rtr_part_shrink/6_final.odb``, then GDS and the LEF and SS, TT
and FF views as the release's stages make them, into ``build/rtr_part_eco1`` and
``build/rtr_part_shrink_eco1``. Each ECO stage takes about a minute on 8 threads. This record covers two
rounds of the stage. The second round times its repairs on sign-off's parasitics of the start and, on the
shrunk revision, gives the gates of two bank rows a copy of their clock buffer. The figures below are the
second round's unless a table says otherwise.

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
- the route RAMs keep their buffers and their free-running clock;
- on the shrunk revision only, the tree nets ``clknet_4_5__f_clk`` and ``clknet_4_9__f_clk`` hand their bank
  gates to a copy of their own buffer (section "Shared clock leaves").

The stage checks each gate once the layout is filled: its ``GCLK`` drives the clock pin, ``ENA`` is on the
net of that macro's enable pin and ``SE`` on a leaf of the ``scan_en`` tree. It prints one line a gate and
stops on a fault. The gates and the buffer copies are placed beside their pins and legalized with every
release cell locked. The nets whose pins changed lose their wires and are routed again by the incremental
global route and the detailed router. Timing is then read and repaired (new cells and threshold swaps only,
so that no release cell moves), the repaired nets are routed again, and the stage fills and writes the
database, DEF, netlist and parasitics. The shared procedures of both ECO stages, the partition's and the
tile's, stand in ``flow/common/eco.tcl``.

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

Parasitics for the repair
-------------------------

The first round repaired the routed ECO on the flow's own extraction (``6_2_route.spef``) for every net. That
extraction reads the release's own nets differently from sign-off's: on the base the repair read +98.7 ps of
setup at SS where sign-off later read +107.6, and the hold that it padded to 7 ps came to +6.0 ps in
sign-off. The second round reads, after the reroute, the flow's extraction for every net and then, for each
corner, sign-off's SPEF of the start without the D_NET sections of the changed nets, so that only the nets
routed again keep the flow's values (``read_merged_parasitics`` in ``flow/common/eco.tcl``, which writes the
filtered copies with ``flow/common/spef_without.py``). The changed nets are those whose pins changed or
moved since the start, and the nets of the removed buffers. The stage reads the merged parasitics twice, for
the repair and after the repaired nets are routed again:

.. list-table:: Source of each net's parasitics in the repair
   :header-rows: 1

   * - Revision, reading
     - Flow's extraction (new nets)
     - Taken out of sign-off's files
     - Sign-off's extraction of the start
   * - base, before repair
     - 51 (20)
     - 41 (31 changed, 10 removed)
     - 20,449
   * - base, after repair
     - 57 (23)
     - 44
     - 20,446
   * - shrunk, before repair
     - 55 (22)
     - 43 (33 changed, 10 removed)
     - 20,994
   * - shrunk, after repair
     - 57 (23)
     - 44
     - 20,993

The filter stops with exit 1 on a listed net that the SPEF file lacks. It was seen to stop on
``u_flowlet_pipe.u_table.g_bank\[4\].u_ram.read_clock``, a net that only the ECO has. It first stopped on every
bank net as well, because it compared the database's escaped names with the SPEF file's names stripped of
their escapes. It now strips the escapes on both sides. Worst slack at the repair and in sign-off, in ps:

.. list-table:: Worst setup at SS and hold at FF, first round (flow's extraction) and second round (merged)
   :header-rows: 1

   * - Reading
     - Base, round 1
     - Base, round 2
     - Shrunk, round 1
     - Shrunk, round 2
   * - Repair's input, before repair
     - +98.7 / +5.0
     - +109.1 / +4.5
     - +66.5 / +1.2
     - +66.9 / +6.6
   * - Repair's result
     - +98.7 / +7.1
     - +109.1 / +7.5
     - not kept / +7.2
     - +66.9 / +8.7
   * - Sign-off, functional mode
     - +107.6 / +6.0
     - +107.6 / +7.1
     - +70.3 / +6.7
     - +70.4 / +8.9
   * - Hold cells added
     - 2
     - 3
     - 7
     - 1

On the merged reading the repair's worst setup lies 1.5 ps (base) and 3.5 ps (shrunk) under sign-off's,
where the flow's extraction alone read the base 8.9 ps under. Hold at the repair and in sign-off now differ
by 0.4 ps on the base and 0.2 ps on the shrunk revision, against 1.1 and 0.5 ps before.

Shared clock leaves
-------------------

On the shrunk revision banks 4 to 7 hang from ``clknet_4_5__f_clk``, a ``BUFx8`` net of 111 um that also
feeds three register leaves. Their eight gates take its pin load from 4.6 to 17 fF, and in the first round
five clock pins of banks 4 to 6 came 10.6 to 12.8 ps later than release 1.0's at FF. Four fixes were tried
then and dropped: an SLVT driver on that net (2.7 ps earlier at FF, but 13 ps at SS, which put bank 7 10 to
12 ps early), a larger driver (no room in its row), keeping each SRAM's buffer ahead of its gates (every
SRAM clock 11 to 14 ps late at FF), and a double-width rule on the net (written mostly as taper, +17.5 ps).

The second round splits the load instead. A copy of the net's driver, ``clkbuf_4_5__f_clk_sram``
(``BUFx8_ASAP7_75t_L``, the same master, on the same input ``clknet_leaf_5_clk``), stands at the middle of the
eight gates' clock pins (34.3, 98.3 um), and those pins move to its net ``clknet_4_5__f_clk_sram``. The
original net keeps its three register leaves, so each net carries about its release 1.0 load. The table of
register leaves then showed the same effect on ``clknet_4_9__f_clk``, whose six leaves the gates of banks 1
to 3 had made 9.6 to 13.0 ps late at SS, so that net got a copy too (``clkbuf_4_9__f_clk_sram`` at 42.5,
53.5 um). With both copies every SRAM clock pin of the shrunk partition lies within -9.5 to +1.4 ps of
release 1.0 at SS and FF, the leaves of the two split nets within -8.1 to +0.9 ps, and every one of the
shrunk tree's 200 register leaves within -8.1 to +7.8 ps. The copy stands at the gates' middle, so banks 4
to 6 now come 6.1 to 9.5 ps early. A place nearer the old driver would bring them closer to release 1.0, and
was not tried.

On the base the same copy does not help. The base's upper bank row hangs from ``clknet_4_12__f_clk``, and
its gates keep those SRAM clocks within -1.9 to +4.4 ps of release 1.0. A copy of that net's buffer put
banks 4 to 7 9.6 to 14.5 ps early at SS (6.9 to 11.6 at FF), and two of the net's leaves 10.4 and 10.9 ps
early. With copies on ``clknet_4_3__f_clk`` and ``clknet_4_11__f_clk`` as well, the replicas came 12.4 to
14.1 ps early. The base therefore keeps its tree nets as they are (``ECO1_BASE_CLOCK_CLONES`` is empty). Its
register leaves beside the gates come up to 15.4 ps late at SS and 8.8 ps at FF, which sign-off's skew,
port skew and hold checks allow.

The copies are buffers, so the two revisions stay logically equal. The equivalence check of the shrunk revision (tools make include) proves the
shrunk ECO netlist equal to the base's and to the patched RTL, and that of the base ECO partition the base's
to the patched RTL (all three EQUIVALENT, exit 0).

Hold
----

On sign-off's parasitics the gates took the base's worst hold at FF from +5.9 to +4.7 ps, at
``fields4[11]$_DFF_P_/D``, whose capture clock hangs below ``clknet_4_3__f_clk``. That net now carries
the gates of banks 0 to 2. Flat timing reads hold inside a partition up to 6 ps worse than the partition
alone, so the ECO's repair keeps 7 ps at the ends that it pads (``ECO1_HOLD_MARGIN``). The second round adds
these hold cells, by the classes of ``flow/common/hold_cells.tcl``:

.. list-table:: Hold cells that the ECO adds
   :header-rows: 1

   * - Revision
     - Register data inputs
     - Scan inputs
     - Other classes
     - Release 1.0's hold cells
   * - base
     - 3 (``fields4[11]``, ``u_flowlet_pipe.tag4[11]``, ``tag5[18]``)
     - 0
     - 0
     - 1,603
   * - shrunk
     - 0
     - 1 (``u_path_select.route_a4[3]``)
     - 0
     - 1,891

The base's repair also swapped one release hold cell (``hold6271``) from SLVT to RVT, in place. In the first
round the base had 2 register hold cells and the shrunk revision 4 register and 3 scan hold cells: the
flow's extraction alone read the shrunk revision's hold 5.4 ps worse than the merged reading does.

Sign-off
--------

Both whole runs of the second round went through the make targets with records (``make signoff-part-eco1
THREADS=8 SIGNOFF_ARGS=--record``, then ``signoff-part-shrink-eco1``), into ``build/rtr_part_eco1/so`` and
``build/rtr_part_shrink_eco1/so``, and wrote their rows to ``runs/signoff.csv``::

   PASS  frozen       6 of 6 items passed, 195 s
           note: placement: frozen.except allows 10 changes
   PASS  slack        36 of 36 items passed, 226 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 7 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtr_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rtr_part_shrink_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first round's runs (``build/s6_part/whole`` and ``build/s6_part/shrink_whole``) had failed only
``record``, for want of those rows. The frozen check holds ports, pins, pin order, outline and placement
against release 1.0's database of the same revision, with the ten removed buffers excepted. It counts
cells added, removed, resized and moved, and nets routed again, as in the table below.

.. list-table:: Release 1.0 and both ECO rounds, sign-off figures
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base round 1
     - Base round 2
     - Shrunk 1.0
     - Shrunk round 1
     - Shrunk round 2
   * - Setup, functional mode, SS (ps)
     - +110.7
     - +107.6
     - +107.6
     - +70.9
     - +70.3
     - +70.4
   * - Hold, functional mode, FF (ps)
     - +5.9
     - +6.0
     - +7.1
     - +10.2
     - +6.7
     - +8.9
   * - Hold, shift mode, FF (ps)
     - +5.9
     - +6.0
     - +7.1
     - +10.2
     - +6.7
     - +8.9
   * - Hold, TT (ps)
     - +12.1
     - +13.0
     - +13.0
     - +21.0
     - +18.4
     - +21.0
   * - Clock skew / port skew (ps)
     - 42.3 / 18.1
     - 46.2 / 21.6
     - 46.2 / 21.6
     - 52.4 / 16.8
     - 57.4 / 15.6
     - 56.1 / 17.3
   * - Clock slew (ps)
     - 31.0
     - 31.1
     - 31.1
     - 33.3
     - 34.3
     - 33.5
   * - Power (mW)
     - 103.6
     - 55.0
     - 55.0
     - 103.9
     - 55.3
     - 55.3
   * - SRAM views' own power (mW)
     - 60.8
     - 12.5
     - 12.5
     - 60.8
     - 12.5
     - 12.5
   * - Allowance, 3 mW a macro (mW)
     - 36.0
     - 36.0
     - 36.0
     - 36.0
     - 36.0
     - 36.0
   * - Cells (mW)
     - 6.8
     - 6.6
     - 6.6
     - 7.0
     - 6.8
     - 6.8
   * - Clock buffers ``clkbuf_*`` (mW)
     - 1.57
     - 1.29
     - 1.29
     - 1.58
     - 1.30
     - 1.31
   * - SRAM clock gates (mW)
     - 0
     - 0.05
     - 0.05
     - 0
     - 0.06
     - 0.05
   * - Static drop VDD / VSS (%)
     - 0.56 / 0.64
     - 0.25 / 0.40
     - 0.25 / 0.40
     - 0.60 / 0.64
     - 0.27 / 0.41
     - 0.27 / 0.41
   * - Utilization (%)
     - 48.51
     - 48.53
     - 48.54
     - 54.57
     - 54.60
     - 54.60
   * - Cells added / removed / resized / moved
     - 
     - 22 / 10 / 0 / 0
     - 23 / 10 / 1 / 0
     - 
     - 27 / 10 / 0 / 0
     - 23 / 10 / 0 / 0
   * - Nets routed again
     - 
     - 71
     - 74
     - 
     - 164
     - 166
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Power is on the workload run at TT in functional mode, and rests on the SRAMs' typical-only views and the
specification's 3 mW a macro, so it is an estimate. The views' own power, per macro, from
``power/instances.tsv`` of the runs:

.. list-table:: SRAM views' power per macro (mW)
   :header-rows: 1

   * - Macro
     - Base 1.0
     - Base ECO 1
     - Shrunk 1.0
     - Shrunk ECO 1
   * - ``g_bank[0]`` to ``g_bank[7]``
     - 5.51 to 5.52, 44.1
     - 0.46 to 0.69, 4.6
     - 5.51 to 5.52, 44.1
     - 0.46 to 0.69, 4.6
   * - ``g_replica[0]``, ``g_replica[1]``
     - 5.52, 5.52
     - 0.95, 1.24
     - 5.52, 5.52
     - 0.95, 1.24
   * - ``u_route_a``, ``u_route_b`` (not gated)
     - 2.83, 2.85
     - 2.83, 2.85
     - 2.83, 2.85
     - 2.83, 2.85
   * - All twelve
     - 60.8
     - 12.5
     - 60.8
     - 12.5

The static drop is sign-off's reading of the partition alone, fed at its own M5 straps. The drop with the
partitions' load is judged at the tile (``make ir-partitions-eco1``).

Enable timing at the gates
--------------------------

``make gate-enables-part-eco1`` and its shrunk twin time each gate's ``ENA`` and ``SE`` on sign-off's
parasitics of the ECO layout, one corner and mode a session, beside the register files' own ``ren_in`` and
``wen_in`` at release 1.0 on sign-off's parasitics of the release. A gate's enable must settle before the
clock reaches the gate, ahead of the macro, so it has 43 to 75 ps less setup than the macro's enable pin
had. Both modes hold ``scan_en`` by case analysis, so the test enables carry no timed path in either mode.

.. table:: Worst enable slack at the base partition's gates (ps)

   ==============  =====  =====  =====================  ====================  ===============  ==============
   Pins            Mode   Count  Setup SS, release 1.0  Hold FF, release 1.0  Setup SS, ECO 1  Hold FF, ECO 1
   ==============  =====  =====  =====================  ====================  ===============  ==============
   bank read       func   8      +151.7                 +83.1                 +109.0           +176.5
   bank write      func   8      +377.7                 +66.0                 +315.0           +168.9
   replica read    func   2      +435.0                 +91.5                 +383.2           +184.1
   replica write   func   2      +361.8                 +54.6                 +309.4           +147.8
   test enable SE  shift  20     -                      -                     untimed          untimed
   ==============  =====  =====  =====================  ====================  ===============  ==============

.. table:: Worst enable slack at the shrunk partition's gates (ps)

   ==============  =====  =====  =====================  ====================  ===============  ==============
   Pins            Mode   Count  Setup SS, release 1.0  Hold FF, release 1.0  Setup SS, ECO 1  Hold FF, ECO 1
   ==============  =====  =====  =====================  ====================  ===============  ==============
   bank read       func   8      +157.5                 +79.5                 +110.4           +179.5
   bank write      func   8      +323.3                 +75.3                 +248.0           +169.4
   replica read    func   2      +522.6                 +59.5                 +475.8           +153.8
   replica write   func   2      +354.3                 +75.4                 +307.8           +170.4
   test enable SE  shift  20     -                      -                     untimed          untimed
   ==============  =====  =====  =====================  ====================  ===============  ==============

SRAM clock arrival
------------------

``make sram-clocks-part-eco1`` times each SRAM clock pin on release 1.0's layout and on the ECO's, one corner a
session, each on sign-off's extraction of that layout (by default the ECO partition's own ``so`` folder). It
also tables each register leaf whose buffer shared a tree net with an SRAM clock driver at release 1.0, by
its latest register clock pin. It fails where a pin moved by more than 10 ps or its slew is over the view's
227 ps, and where a leaf on a net that the ECO split moved by more than 10 ps. It was seen to fail on the
``ICGx8DC`` layout (21 misses) and on a base layout with a copy of ``clknet_4_12__f_clk``'s buffer (11
misses, the SRAM pins of banks 4 to 7 and two split leaves). Both revisions now pass with no miss. On the
base every pin is within -7.3 to +4.4 ps:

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

On the shrunk revision every pin is within -9.5 to +1.4 ps:

.. table:: SRAM clock pins of the shrunk partition, rising edge, late arrival and slew (ps)

   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================
   Pin                              SS before  SS after  Shift  SS slew before / after  FF before  FF after  Shift  FF slew before / after  Driver after
   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================
   g_bank[0].u_ram.u_macro/rclk     261.7      256.5     -5.2   49.9 / 46.6             155.5      153.7     -1.8   28.4 / 25.1             ICGx5_ASAP7_75t_SL
   g_bank[0].u_ram.u_macro/wclk     261.1      256.1     -5.0   49.6 / 46.2             154.9      153.4     -1.5   27.8 / 24.6             ICGx5_ASAP7_75t_SL
   g_bank[1].u_ram.u_macro/rclk     263.5      260.0     -3.5   54.5 / 50.3             152.2      150.8     -1.4   33.6 / 28.7             ICGx5_ASAP7_75t_SL
   g_bank[1].u_ram.u_macro/wclk     263.6      259.3     -4.3   54.5 / 48.7             152.3      150.5     -1.8   33.7 / 27.3             ICGx5_ASAP7_75t_SL
   g_bank[2].u_ram.u_macro/rclk     260.0      255.2     -4.8   49.9 / 47.0             148.9      146.3     -2.6   28.3 / 25.4             ICGx5_ASAP7_75t_SL
   g_bank[2].u_ram.u_macro/wclk     259.3      256.2     -3.1   49.6 / 47.8             148.3      147.2     -1.1   27.8 / 26.2             ICGx5_ASAP7_75t_SL
   g_bank[3].u_ram.u_macro/rclk     261.8      260.0     -1.8   54.4 / 50.5             150.4      150.8     +0.4   33.4 / 29.1             ICGx5_ASAP7_75t_SL
   g_bank[3].u_ram.u_macro/wclk     261.9      261.1     -0.8   54.4 / 52.8             150.5      151.5     +1.0   33.5 / 31.2             ICGx5_ASAP7_75t_SL
   g_bank[4].u_ram.u_macro/rclk     271.4      264.4     -7.0   49.8 / 45.9             164.7      158.6     -6.1   28.2 / 24.5             ICGx5_ASAP7_75t_SL
   g_bank[4].u_ram.u_macro/wclk     272.1      264.5     -7.6   50.1 / 46.0             165.3      158.6     -6.7   28.7 / 24.5             ICGx5_ASAP7_75t_SL
   g_bank[5].u_ram.u_macro/rclk     272.9      263.4     -9.5   54.1 / 48.2             165.9      157.0     -8.9   33.4 / 26.8             ICGx5_ASAP7_75t_SL
   g_bank[5].u_ram.u_macro/wclk     272.9      263.7     -9.2   54.2 / 48.0             165.9      157.4     -8.5   33.5 / 26.7             ICGx5_ASAP7_75t_SL
   g_bank[6].u_ram.u_macro/rclk     269.4      262.6     -6.8   49.8 / 46.3             162.7      156.6     -6.1   28.1 / 24.9             ICGx5_ASAP7_75t_SL
   g_bank[6].u_ram.u_macro/wclk     270.1      262.6     -7.5   50.1 / 46.3             163.3      156.6     -6.7   28.6 / 24.9             ICGx5_ASAP7_75t_SL
   g_bank[7].u_ram.u_macro/rclk     267.8      269.2     +1.4   54.1 / 54.1             160.7      162.1     +1.4   33.0 / 32.6             ICGx5_ASAP7_75t_SL
   g_bank[7].u_ram.u_macro/wclk     267.9      267.5     -0.4   54.1 / 50.8             160.7      160.8     +0.1   33.1 / 29.3             ICGx5_ASAP7_75t_SL
   g_replica[0].u_ram.u_macro/rclk  254.6      247.6     -7.0   50.1 / 47.9             148.0      144.1     -3.9   28.5 / 26.3             ICGx5_ASAP7_75t_SL
   g_replica[0].u_ram.u_macro/wclk  254.0      250.6     -3.4   49.8 / 48.5             147.4      147.3     -0.1   28.0 / 27.0             ICGx5_ASAP7_75t_SL
   g_replica[1].u_ram.u_macro/rclk  255.4      249.5     -5.9   49.2 / 45.5             149.0      146.7     -2.3   27.6 / 24.0             ICGx5_ASAP7_75t_SL
   g_replica[1].u_ram.u_macro/wclk  254.7      250.3     -4.4   48.9 / 46.4             148.3      147.5     -0.8   27.1 / 25.0             ICGx5_ASAP7_75t_SL
   u_route_a.u_macro/clk            245.9      246.0     +0.1   28.3 / 28.3             145.9      146.0     +0.1   16.1 / 16.1             BUFx12_ASAP7_75t_L
   u_route_b.u_macro/clk            247.4      247.6     +0.2   30.0 / 30.0             147.4      147.5     +0.1   18.2 / 18.2             BUFx12_ASAP7_75t_L
   ===============================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================

The shrunk revision's register leaves beside the SRAM clock drivers, with the two split nets marked:

.. table:: Register leaves of the shrunk partition, latest register clock pin, rising edge (ps)

   ==================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================  =========================
   Leaf net            SS before  SS after  Shift  SS slew before / after  FF before  FF after  Shift  FF slew before / after  Driver after        Beside SRAMs on
   ==================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================  =========================
   clknet_leaf_33_clk  249.8      256.5     +6.7   45.0 / 45.4             149.0      152.3     +3.3   27.6 / 27.7             BUFx8_ASAP7_75t_L   clknet_4_4__f_clk
   clknet_leaf_34_clk  248.6      255.3     +6.7   43.7 / 44.0             147.8      151.1     +3.3   25.2 / 25.3             BUFx8_ASAP7_75t_L   clknet_4_4__f_clk
   clknet_leaf_35_clk  250.0      256.7     +6.7   42.8 / 43.1             149.5      152.8     +3.3   24.6 / 24.8             BUFx8_ASAP7_75t_L   clknet_4_4__f_clk
   clknet_leaf_36_clk  241.3      240.6     -0.7   31.0 / 30.8             141.0      140.7     -0.3   17.4 / 17.4             BUFx4_ASAP7_75t_L   clknet_4_5__f_clk (split)
   clknet_leaf_37_clk  264.3      257.1     -7.2   46.7 / 46.1             160.8      152.7     -8.1   26.4 / 25.9             BUFx4_ASAP7_75t_L   clknet_4_5__f_clk (split)
   clknet_leaf_38_clk  230.7      231.0     +0.3   14.9 / 14.5             134.5      135.4     +0.9   7.8 / 7.7               BUFx4_ASAP7_75t_L   clknet_4_5__f_clk (split)
   clknet_leaf_39_clk  244.4      251.0     +6.6   31.8 / 32.2             146.8      150.4     +3.6   19.9 / 20.1             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_40_clk  245.3      252.2     +6.9   36.5 / 36.9             146.0      150.0     +4.0   20.9 / 21.1             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_41_clk  248.0      255.0     +7.0   42.2 / 42.6             147.4      151.7     +4.3   24.0 / 24.3             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_42_clk  240.3      246.1     +5.8   43.1 / 43.4             139.0      141.7     +2.7   24.2 / 24.4             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_43_clk  232.6      240.0     +7.4   21.2 / 21.7             136.8      141.4     +4.6   12.4 / 12.7             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_44_clk  244.0      251.6     +7.6   41.4 / 41.8             143.4      148.2     +4.8   23.7 / 23.9             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_45_clk  243.8      251.6     +7.8   41.6 / 42.0             143.1      148.2     +5.1   23.5 / 23.8             BUFx8_ASAP7_75t_L   clknet_4_6__f_clk
   clknet_leaf_46_clk  241.9      242.0     +0.1   43.4 / 43.4             140.9      140.9     +0.0   24.6 / 24.6             BUFx8_ASAP7_75t_L   clknet_4_7__f_clk
   clknet_leaf_47_clk  241.9      241.9     +0.0   43.5 / 43.5             140.7      140.7     +0.0   24.7 / 24.7             BUFx8_ASAP7_75t_L   clknet_4_7__f_clk
   clknet_leaf_48_clk  242.1      242.2     +0.1   43.8 / 43.8             140.9      140.9     +0.0   25.0 / 25.0             BUFx8_ASAP7_75t_L   clknet_4_7__f_clk
   clknet_leaf_49_clk  240.7      240.8     +0.1   43.5 / 43.5             139.4      139.4     +0.0   24.6 / 24.6             BUFx8_ASAP7_75t_L   clknet_4_7__f_clk
   clknet_leaf_50_clk  238.7      238.7     +0.0   34.6 / 34.6             139.9      140.0     +0.1   21.3 / 21.3             BUFx12_ASAP7_75t_L  clknet_4_7__f_clk
   clknet_leaf_51_clk  238.9      239.0     +0.1   36.0 / 36.0             139.7      139.8     +0.1   21.9 / 21.9             BUFx12_ASAP7_75t_L  clknet_4_7__f_clk
   clknet_leaf_52_clk  241.1      241.1     +0.0   34.9 / 34.9             142.3      142.4     +0.1   21.7 / 21.7             BUFx12_ASAP7_75t_L  clknet_4_7__f_clk
   clknet_leaf_57_clk  244.7      244.0     -0.7   35.1 / 34.9             141.1      141.8     +0.7   21.2 / 21.1             BUFx12_ASAP7_75t_L  clknet_4_9__f_clk (split)
   clknet_leaf_58_clk  245.0      244.1     -0.9   34.6 / 34.4             141.5      142.1     +0.6   20.7 / 20.6             BUFx12_ASAP7_75t_L  clknet_4_9__f_clk (split)
   clknet_leaf_59_clk  244.6      243.4     -1.2   34.5 / 34.2             141.0      141.2     +0.2   20.6 / 20.5             BUFx12_ASAP7_75t_L  clknet_4_9__f_clk (split)
   clknet_leaf_60_clk  246.6      245.3     -1.3   37.4 / 37.2             142.7      142.8     +0.1   22.9 / 22.8             BUFx12_ASAP7_75t_L  clknet_4_9__f_clk (split)
   clknet_leaf_61_clk  245.8      244.9     -0.9   34.8 / 34.6             142.5      143.0     +0.5   21.5 / 21.4             BUFx12_ASAP7_75t_L  clknet_4_9__f_clk (split)
   clknet_leaf_62_clk  247.7      245.7     -2.0   37.7 / 37.4             143.6      142.9     -0.7   22.3 / 22.2             BUFx8_ASAP7_75t_L   clknet_4_9__f_clk (split)
   ==================  =========  ========  =====  ======================  =========  ========  =====  ======================  ==================  =========================

On the base the leaves beside the gates move by these ranges (not judged, since no net was split):

.. list-table:: Register leaves beside the base partition's gates, shift against release 1.0 (ps)
   :header-rows: 1

   * - Tree net
     - Gates on it
     - Leaves
     - SS shift
     - FF shift
   * - ``clknet_4_3__f_clk``
     - banks 0 to 2
     - 6
     - +9.3 to +13.4
     - +4.3 to +8.8
   * - ``clknet_4_4__f_clk``
     - bank 3
     - 6
     - +3.7 to +4.2
     - +1.8 to +2.4
   * - ``clknet_4_10__f_clk``
     - none (the route RAMs' buffers)
     - 6
     - +0.0
     - +0.0
   * - ``clknet_4_11__f_clk``
     - both replicas
     - 7
     - +12.2 to +14.4
     - +5.7 to +8.3
   * - ``clknet_4_12__f_clk``
     - banks 4 to 7
     - 5
     - +13.1 to +15.4
     - +6.1 to +8.8

What failed or was not checked
------------------------------

- Both whole runs of the second round pass. The shrunk configuration lists no fault, so its ``faults`` reads
  not applicable. The fault of review row E2 runs under the base configuration on the same patched RTL, and
  passed there.
- The copies stand at the middle of their gates, so the shrunk revision's banks 4 to 6 come 6.1 to 9.5 ps
  early, with 0.5 ps to spare at ``g_bank[5]`` at SS. Other places for the copies were not tried.
- On the base the register leaves beside the gates come up to 15.4 ps late at SS (8.8 ps at FF). No net is
  split there, so the clock table does not judge them, and sign-off's skew, port skew and hold pass.
- Each copy adds one ``BUFx8`` input and its wire to its parent net (``clknet_leaf_5_clk``,
  ``clknet_3_1_0_clk``). The other loads of those nets are clock gates, whose leaves lie among the shrunk
  tree's 200 leaves, all within -8.1 to +7.8 ps of release 1.0.
- The stage's own final report and the partition's views are still timed on the flow's extraction alone
  (``6_final.spef``), which reads the base's setup 8.9 ps under sign-off's.
- The tile's flat timing on the second round's partitions was not run here, so the 7 ps hold margin is not
  yet confirmed at the tile.
