Clarion-RTR integration notes
=============================

Clarion-RTR is one hardened tile, ``rtr_tile``, which contains four placements
of the hardened partition ``rtr_part``. It is delivered in two revisions with
the same RTL and netlist. The base revision is 619.1 x 155.0 um and goes to
the stepping already in floorplan. The shrunk revision is 11.88 um lower
(619.1 x 143.1 um), gives that strip along its north edge to the
queue-manager tile, and goes to the next stepping. The tile is placed in R0
and uses M1 to M7. The outline follows from the partition's size and may still
move by a placement step if the partition grows.

Pins
----

Every input is registered at the tile boundary and every output, the ready
outputs included, is driven from a register. The pins of each link share one
budget, given in the plan, Targets.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Layer
     - Notes
   * - south
     - ``desc0_*`` to ``desc3_*`` (178 pins each), each right under its
       partition's pins, west to east
     - M5
     - identical in both revisions
   * - south, centre
     - ``clk`` at the centre, ``rst_n`` 2 um east of it
     - M5
     - identical in both revisions
   * - north
     - ``dec0_*`` to ``dec3_*`` (98 pins each), each right over its
       partition's pins
     - M5
     - order kept in the shrunk revision, 11.88 um lower
   * - east
     - ``qd_valid``, ``qd_depth[511:0]``, ``ntf_*``, ``cfg_*``, ``cfg_rsp_*``,
       ``tbase_clk``, ``tbase_rst_n`` (668 pins), at an even step from the
       south, ``qd_*`` lowest
     - M4
     - below the shrunk north edge, identical in both revisions
   * - west
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, in the lowest
       72 um
     - M4
     - identical in both revisions

The widths and the meaning of every port are in the interface specification,
Tile ports. The pin coordinates are written by the floorplan scripts into the
tile's LEF and are not repeated here.

North pin map
~~~~~~~~~~~~~

The north pins face the queue-manager tile. In the shrunk revision that tile
takes a strip of 44 rows (11.88 um) along our whole north edge, and every
north pin moves 11.88 um south with the edge. The pins keep their order from
west to east. The map below is for the neighbour's owner to sign; no
signature is on record here.

``make north-pin-map`` writes the map to ``doc/north_pins.rst`` from the final
DEF of each revision, ``build/rtr_tile/6_final.def`` and
``build/rtr_tile_shrink/6_final.def`` unless ``NORTH_BASE_DEF`` and
``NORTH_SHRUNK_DEF`` name others. The map lists every north pin from west to
east with its direction, layer, width and height, and the centre of its shape
in each revision. The script reads the DEFs as the pin comparison between the
revisions does. It writes nothing and fails when a pin is missing in one
revision, when the order differs, when a pin changes its direction, layer or
size, or when a DEF cannot be read.

The map below comes from the routed tiles of both revisions. It lists 392
north pins (98 for each of ``dec0_*`` to ``dec3_*``), each 0.024 x 0.084 um on
M5, at the same x in both revisions, and at y = 154.938 um in the base and
143.058 um in the shrunk revision. It is generated again whenever either tile
is laid out again.

.. include:: north_pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Requirement at the pin
   * - ``clk``
     - core clock, 1.0 GHz
     - enters at the south centre, and the tile's tree is balanced from that
       pin
   * - ``tbase_clk``
     - time base, 312.5 MHz, asynchronous to ``clk``
     - east edge, feeds only the time-base counter in the east column
   * - ``rst_n``
     - core reset, active low
     - asynchronous at the pin, at least four ``clk`` cycles low
   * - ``tbase_rst_n``
     - time-base reset, active low
     - asynchronous at the pin, at least four ``tbase_clk`` periods low

Both resets are synchronized inside and may be asserted together, in any
order. Their effect is specified in the interface specification, Resets.

Monitor keep-out and M6 band
----------------------------

The chip team places its 20 x 20 um process and voltage monitor in the tile's
spine, centred under the channel between ``u_part1`` and ``u_part2``. The tile
keeps a placement blockage and routing blockages on M1 to M5 there, and no
cell of the tile stands in it.

The tile routes its queue-depth vector over the keep-out on M6, in a band 40 um
high from the south edge and 60 um wide, centred on the keep-out, over the
spine and the south edge of ``u_part1`` and ``u_part2``. M6 in that band is
taken by the tile, and only one of the tile's M6 strap pairs in four is built
there.

Supply
------

The supply pins are ``VDD`` and ``VSS`` on M7, on the straps of the tile's
M6/M7 grid over the whole outline. The partition's supply pins are its M5
straps, which the tile's grid joins from M6. The tile's static-drop budget of
3% per rail is measured from the M7 pins, so the drop of the chip's grid down
to them comes on top. The budget counts 3 mW for each of the 50 SRAM macros
and is shared between the levels, whose drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Level
     - Share
     - Base
     - Shrunk
   * - partition, from its M5 straps to its cells
     - 2%
     - 0.64%
     - 0.64%
   * - top, from the M7 pins to the partitions' straps and its own cells,
       with each partition's load spread over its strap crossings
       (``make ir-partitions``)
     - 1%
     - 0.71% on VDD, 0.67% on VSS
     - 0.53% on VDD, 0.50% on VSS
   * - tile, the sum at any partition
     - 3%
     - 0.82% at most (``u_part3``, VSS)
     - 0.83% at most (``u_part3``, VSS)

The figures are those of sign-off 05 (release 1.0) and its own checks. The sign-off
command's own drop check of the tile draws each partition's load along one
row at its centre, and reads 3.63% on VDD and 2.86% on VSS at the base and
4.25% and 4.01% at the shrunk tile. That row is listed as a fault of the
command's load model, and our own check stands in for it. The power behind
these figures rests on the typical-only SRAM models, so the drops are
estimates.

The power run of sign-off 05 (release 1.0) reads 432.1 mW for the tile and
103.6 mW a partition at TT on the workload run (shrunk 433.2 and 103.9 mW).
Both include the 3 mW per SRAM that the sign-off command adds to each macro's
own power, which is 36 mW in a partition and 6 mW more at the top, or 150 mW of
the tile's figure. The rest of the tile's power is 249.0 mW of SRAM views,
25.0 mW of registers and logic, and 8.1 mW of clock tree. In a partition it is
60.8 mW of SRAM views, 5.2 mW of registers and logic, and 1.6 mW of clock
tree. The plan gives both revisions under Power. These figures also rest on
the typical-only SRAM models and are estimates.

Shrunk revision
---------------

The shrunk revision removes a 12 um strip from the north of every partition and
of the tile. Every macro and every east and west pin lies below that line from
the base floorplan on, so the two revisions share the macro places and every
south, east and west pin exactly. The north pins keep their order. The shrunk
partition is proved equivalent to the base one, and all four placements use
that one partition.

Hand-off views
--------------

``make handoff`` builds both levels of both revisions from a clean checkout
and gathers what chip integration reads into
``build/handoff/RELEASE/REVISION/LEVEL``, where RELEASE is ``1.1`` (the
default) or ``1.0`` (``HANDOFF_RELEASE=1.0``), REVISION is ``base`` or
``shrunk`` and LEVEL is ``rtr_part`` or ``rtr_tile``. It first brings the four
layouts of the release up to date (for 1.1 ``layout-part-eco1``,
``final-tile-eco1``, ``layout-part-shrink-eco1`` and
``final-tile-shrink-eco1``, for 1.0 ``layout-part``, ``final-tile``,
``layout-part-shrink`` and ``final-tile-shrink``).
``HANDOFF_LAYOUTS=`` takes the build folders as they stand, and each folder
has a target of its own (``handoff-part``, ``handoff-tile``,
``handoff-part-shrink`` and ``handoff-tile-shrink``). None of these files is
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Written by
   * - ``LEVEL.odb``
     - final database
     - the final stage
   * - ``LEVEL.gds``
     - layout, the tile's with the partitions' layouts merged in
     - the GDS stage
   * - ``LEVEL.lef``
     - abstract: pins, supply straps, and every routing layer that the level
       uses blocked over its outline
     - the TT view session
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner
     - one view session a corner
   * - ``LEVEL_ss.clock``, ``_tt.clock``, ``_ff.clock``
     - clock insertion of the registers at that corner
     - the same sessions
   * - ``LEVEL.v``
     - final netlist
     - the final stage
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout
     - the final stage, one extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes, which both read ``LEVEL.sdc`` from
       their own folder
     - copied from ``constraints/``
   * - ``LEVEL.views.sdc``
     - the constraints that the timing models were written from
     - copied from ``constraints/``
   * - ``LEVEL.sdc``
     - the level's constraints, with the port budgets' reference pin of
       each corner written out
     - ``make handoff``, from ``constraints/LEVEL.sdc`` and this layout
   * - ``rtr_tile.layout.sdc``
     - the tile's constraints as its final stage applied them, written out
       with every value resolved
     - the tile's final stage
   * - ``MANIFEST.tsv`` and ``records/``
     - the release and commit, and for each file its sha256, size, source
       and the record of the stage that wrote it
     - ``make handoff``

Timing views
~~~~~~~~~~~~

Every Liberty view is written in a session that loads its own corner alone,
so that no arc of another corner can enter it. The partition's are written by ``make views-part`` and the
tile's by ``make views-tile`` (``views-part-shrink`` and ``views-tile-shrink``
for the shrunk revision). The tile's session reads the partition's view of the
same corner. Both read the level's views constraints (``LEVEL.views.sdc``),
which have the functional clocks and budgets, ``scan_en`` free as in the
layout flow, and no driving cell on any input, the clocks included. So no arc
and no insertion figure counts a driving cell at the pin. Clocks are
propagated on the final extraction.

Note the following for the views:

- The models leave out path exceptions given with ``-to`` or ``-through``.
  In the tile these are the bounds on the time-base crossings, so the model
  can be tighter than the layout there.
- The SRAM macros have typical-only models, which the constraints derate by
  10% at every corner. All three views of both levels are therefore
  estimates.
- The kit has one set of extraction rules, so the SS, TT and FF SPEF files
  of a level hold the same extraction. The manifest says so where their sums
  agree.
- The hand-off constraints need no file outside their folder. See Port
  budgets for the corner that they must be told. ``rtr_tile.layout.sdc``
  holds the constraints of the layout flow (functional clocks, ``scan_en``
  free) as its final stage applied them at SS.

Clock insertion
~~~~~~~~~~~~~~~

``clk`` is the only clock that crosses the partition boundary. The
``.clock`` file beside each view gives the insertion from the level's
``clk`` pin, midway between the early and late arrival at each register's
clock pin, with an ideal edge at the pin. The port budgets below count from
the mean arrival at the tile's port registers, so the chip's tree should take
that mean as the tile's latency. ``tbase_clk`` feeds only the time-base
counter in the east column and is not in these files.

.. list-table:: Insertion of ``clk`` in ps, mean (earliest to latest), from the views of sign-off 05
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level, registers
     - SS
     - TT
     - FF
   * - ``rtr_part``, all 3,589
     - 220.5 (201.8 to 250.6)
     - 164.0 (147.5 to 189.0)
     - 131.8 (116.3 to 154.0)
   * - shrunk ``rtr_part``, all 3,589
     - 222.4 (204.0 to 255.8)
     - 164.4 (152.1 to 194.3)
     - 131.1 (121.5 to 158.9)
   * - ``rtr_tile``, 2,574 port registers
     - 395.0 (388.9 to 409.8)
     - 300.1 (294.5 to 313.5)
     - 246.6 (241.3 to 260.8)
   * - shrunk ``rtr_tile``, 2,574 port registers
     - 387.6 (379.4 to 398.2)
     - 294.9 (286.9 to 307.2)
     - 242.5 (232.7 to 255.0)

Port budgets
~~~~~~~~~~~~

A budget is the share of a path outside the tile, counted from the mean
arrival of ``clk`` at the port registers. The minimum delay outside is 0 ps
on every port. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output
loads 4 fF. In shift mode the same budgets apply at 10 ns.

Our own runs anchor the budgets with the sign-off command's
``at_mean_arrival``, which takes as reference the register clock pin nearest
the mean arrival at the session's corner. The hand-off's ``LEVEL.sdc`` has
those pins written out for each corner and mode, as the command chose them on
the hand-off netlist and parasitics, so it needs no file of the command. Set
``view_corner`` to ``ss``, ``tt`` or ``ff`` and read one of the mode files
(``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` or ``LEVEL.views.sdc``). Any other
use stops with an error, because a pin of the wrong corner would move every
budget by the gap between the two pins. ``make handoff`` reads each mode file
of the folder alone at each corner, with the folder's netlist and parasitics,
and fails unless the read gives no message, every port but the clocks has a
minimum and a maximum delay, and the constraints come out the same as with
``at_mean_arrival``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Ports
     - Edge
     - Outside
     - Inside the tile
   * - ``descN_valid``, ``descN_data``, ``descN_ready``
     - south
     - 400 ps
     - the input or output register and its wire
   * - ``decN_valid``, ``decN_data``, ``decN_ready``
     - north
     - 450 ps
     - the same
   * - ``qd_*``, ``ntf_*``, ``cfg_*``, ``cfg_rsp_*``
     - east
     - 550 ps
     - the same
   * - ``scan_in``, ``scan_out``
     - west
     - 200 ps
     - the chain's hop to its first or last flop across the tile
   * - ``scan_en``
     - west
     - 0 ps
     - its buffer tree to every scan flop and clock gate
   * - ``rst_n``, ``tbase_rst_n``
     - south, east
     - asynchronous
     - at most one ``clk`` period to the first synchronizer stage

Scan and test mode
~~~~~~~~~~~~~~~~~~

Every flop is a scan flop. In shift mode ``scan_en`` is high, the tester
drives ``clk`` and ``tbase_clk`` at 100 MHz in one phase, and every clock gate
is open through its test enable. The tile has 16 chains from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through a segment of the top's own flops and
then through chain k mod 4 of partition ``u_part`` k/4. The chains hold 1,319
to 1,321 flops, so a load takes 1,321 cycles (13.2 us). The time-base flops
open chain 15 behind a lockup latch on their own clock. A partition has four
chains of 891 or 892 flops, which are reached only through the tile's. No test
patterns are delivered. The chains are checked by a shift simulation through
every chain on the final netlist.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 05af51e: release 1.0 with ECO 1, which gates the SRAM
clocks by their enables to cut the block's power (plan, ECO 1). Its views are
those that ``make handoff`` wrote in the clean ``make signoff`` of sign-off
06 (record "Sign-off 06"), with manifests that name release 1.1
and commit 05af51e. Chip integration sees the same block:

- Ports, pins, pin order, outline and placement are release 1.0's at each
  revision, and the abstracts are identical to release 1.0's. The north pin
  map does not change.
- The constraints are the same files, and the port budgets and clocks do not
  change.
- Each flowlet bank's and replica's read and write clock and each
  master-table clock is gated by the signal on the port's enable pin, with
  the gate's test enable on ``scan_en``, so every gate is open in shift. The
  route tables' clocks stay free-running.
- The SRAM clocks arrive within 10 ps of release 1.0 at SS and FF, and the
  registers' insertion moves by a few picoseconds (table below).
- Power on the workload run falls to 55.0 mW a partition (55.3 shrunk) and
  about 234 mW a tile, and the static drop falls with it (record "ECO 1 on the
  partition" and "ECO 1 on the tile").

The mean insertion of ``clk`` moves by at most 1.6 ps (in ps, mean with
earliest and latest, from the views of the ECO layouts):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level, registers
     - SS
     - TT
     - FF
   * - ``rtr_part``, all 3,589
     - 222.1 (201.8 to 248.8)
     - 165.1 (147.5 to 188.4)
     - 132.6 (116.3 to 154.2)
   * - shrunk ``rtr_part``, all 3,589
     - 223.7 (203.9 to 259.2)
     - 165.2 (152.1 to 196.1)
     - 131.7 (122.1 to 159.8)
   * - ``rtr_tile``, 2,574 port registers
     - 395.0 (388.9 to 413.1)
     - 300.1 (294.5 to 313.5)
     - 246.6 (241.3 to 260.8)
   * - shrunk ``rtr_tile``, 2,574 port registers
     - 387.6 (379.4 to 401.5)
     - 294.9 (286.9 to 307.6)
     - 242.5 (232.7 to 255.0)

The static drop by our own check is 0.70% and 0.67% at the base tile and
0.52% and 0.50% at the shrunk tile, with partition plus tile at most 0.51%
of 3%. The sign-off command's reading falls to 1.93% and 2.26% and stays
listed (sign-off 06). The hand-off folders of release 1.1 are those that
``make handoff`` writes from the ECO layouts.

Signed off in release 1.1: both partitions, base and shrunk (SIGNOFF PASS).
Open: both tiles, on the sign-off command's static-drop row alone, where our
own check stands in, as for release 1.0.

Release 1.2
~~~~~~~~~~~

Release 1.2 (commit 586e549, sign-off 07) lays both revisions out again from
release 1.1's RTL with a flow that times as sign-off does. For chip
integration:

- Ports, pins, pin order and outline are release 1.1's at each revision,
  held by each configuration's frozen check against committed DEFs of
  release 1.1's layouts; the partitions and the master table stand where
  they stood. The abstracts' footprints and the north pin map do not change.
- The constraints are the same files, and the port budgets and clocks do not
  change.
- The timing models are new: ``make handoff`` (its default) writes release
  1.2's folders under ``build/handoff/1.2``, with manifests that name release
  1.2 and commit 586e549. The partition's clock tree is shorter: its mean
  register insertion is 188.9, 139.3 and 110.9 ps at SS, TT and FF (222.1,
  165.1 and 132.6 in release 1.1), and the base tile's port registers' mean
  clock arrival at SS is 352.8 ps by the sign-off command (420.0 ps on
  release 1.1's final tile by the same command). Power falls slightly: 54.8 and 54.9 mW a
  partition, 232.2 and 233.6 mW a tile.
- The base tile's port registers spread 30.07 ps at SS by sign-off, against
  16.9 ps in release 1.1, within the locked 50 ps but over the plan's 30 ps.
- ``HANDOFF_RELEASE=1.1`` still gathers release 1.1's views.

Release 1.3
~~~~~~~~~~~

Release 1.3 (commit d22695d, sign-off 08) is release 1.2's recovery layout of
the RTL with ECO 2 as well. ECO 2 changes one behaviour seen at the pins: a
descriptor in flight across a FLOWLET write compares its flowlet gap with the
threshold of the value whose resolution gave its stamp, so a flow whose idle
gap is under both thresholds keeps its path. For chip integration:

- Ports, pins, pin order, outline, the abstracts' footprints and the north pin
  map are those of releases 1.1 and 1.2 at each revision, and the constraints,
  port budgets and clocks do not change.
- The timing models are new: ``make handoff`` (its default) writes release
  1.3's folders under ``build/handoff/1.3``, with manifests that name release
  1.3 and its commit. The partition's mean register insertion at SS is 208.3
  ps (base) and 234.4 ps (shrunk) by the sign-off command, against 205.2 and
  209.6 ps in release 1.2. Power is 54.9 and 55.0 mW a partition and 233.3
  and 233.6 mW a tile.
- The base tile's port registers spread 22.5 ps at SS by sign-off. The shrunk
  tile's spread 42.3 ps, within the locked 50 ps but over the plan's 30 ps,
  with ``u_congestion.lookup_sample[3]`` the latest at every corner.
- ``HANDOFF_RELEASE=1.1`` gathers release 1.1's views; release 1.2's are
  written by ``make handoff`` at commit 586e549.

Open items
~~~~~~~~~~

- Release 1.0 is commit 292d4ed. Its ``make signoff`` from a clean checkout
  (record "Sign-off 05") signed off both partitions
  (SIGNOFF PASS), and left both tiles open only on the sign-off command's
  static-drop row, where our own check stands in. Its hand-off folders are
  those of that run (``make handoff HANDOFF_RELEASE=1.0``); release 1.1's are
  those of sign-off 06 (``HANDOFF_RELEASE=1.1``), release 1.2's those of
  sign-off 07 at commit 586e549, and the default folders are release 1.3's
  (sign-off 08).
- The timing views are estimates wherever an SRAM macro is in the path.
- The abstracts block every layer that a level routes on over its whole
  outline, the monitor keep-out included. The monitor is placed by the
  coordinates given under Monitor keep-out and M6 band, not by a gap in the
  tile's abstract.
- The tile's static drop rests on our own check, as described under Supply.
