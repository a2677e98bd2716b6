Clarion-RTR plan
================

Clarion-RTR is the flowlet path-selection tile of the switch. It is built in
ASAP7 for a 1.0 GHz core clock and serves four 400G ports, and the switch
carries 32 of these tiles for 51.2 Tb/s. Each port has its own partition,
``rtr_part``, which takes one parsed-header descriptor a cycle, keeps the packet
on its flowlet's path or picks a new one, and returns one decision a cycle.
The top level, ``rtr_tile``, holds the four copies of the partition, the
tile's port registers and the shared units: the master congestion table, the
configuration decoder and its ring, the queue-depth broadcast and the time
base.

The formats, the decision rule, the registers, the ordering of colliding
requests and the resets are given in the interface specification and are not
repeated here.

Names
-----

These names are used by the sign-off limits, the constraints and the
testbench, so they do not change.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Levels
     - ``rtr_part`` (hardened, placed four times as ``u_part0`` to ``u_part3``,
       west to east) and ``rtr_tile``
   * - Clocks
     - ``clk`` (core, 1.0 ns) and ``tbase_clk`` (time base, 3.2 ns,
       asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (``clk`` domain) and ``tbase_rst_n`` (``tbase_clk`` domain),
       both active low, asynchronous at the tile pins and synchronized inside
   * - Modes
     - ``func`` and ``shift`` (scan shift, every clock at 10 ns)
   * - Sizing parameter
     - ``CANDIDATES`` in ``rtr_pkg``, legal 2 to 6, planned 4 and set to 6
       (see Area and utilization), never overridden at an instance
   * - Bench figures
     - ``FIGURE decisions_per_port_cycle X`` and ``FIGURE latency_cycles N``,
       printed by the run ``+test=workload``

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock
     - ``clk`` at 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV. Hold is also
       checked at FF (0.77 V, 0 C).
   * - Time-base clock
     - ``tbase_clk`` at 312.5 MHz, asynchronous, sampled as a Gray-coded count
   * - Clock uncertainty
     - 30 ps setup, 10 ps hold, in both modes
   * - Port budgets
     - 400 ps on the descriptor links (inputs and ``descN_ready``), 450 ps on
       the decision links (outputs and ``decN_ready``), 550 ps on the east-edge
       inputs and outputs. Ports are driven by ``BUFx4_ASAP7_75t_R`` and load
       4 fF.
   * - Crossings
     - the Gray-coded time base and the reset inputs within one core period
   * - Modes
     - ``func`` and 100 MHz scan shift, with full scan and clock gating
   * - Partition utilization
     - 50% at base, 56% in the shrunk revision
   * - Channels
     - plain channels of the top at most 12 um wide
   * - Routing layers
     - M1 to M5 in the partition, M1 to M7 in the top
   * - Vt mix
     - SLVT at most 35% of cells
   * - Static IR drop
     - at most 3% per rail, 2% in the partition and 1% in the top, counting
       3 mW per SRAM macro
   * - Port-register skew
     - every port register of the tile within 30 ps of their mean clock arrival
   * - Throughput
     - 1.0 decision per port per cycle, sustained
   * - Latency
     - at most 11 cycles from the south pins to the north pins, without
       contention
   * - Cells
     - at most 40,000 a partition and 24,000 of the top's own; the estimates
       of 20,000 and 12,000 are replaced by the synthesized 12,836 and 16,368
       (see Area and utilization)

Partition
---------

A partition is a pipeline that never stalls. The edges below are counted from
the edge at which the tile's south port register accepts the descriptor.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Edge
     - Stage
     - Work
   * - 1
     - tile south port register
     - in the spine, a two-entry skid buffer
   * - 2
     - partition input register
     - the stamp is taken from the registered ``time_now``
   * - 3
     - hash and SRAM addresses
     - CRC fold of the 5-tuple into index (bank 3 bits, row 7 bits) and tag.
       The flowlet, route and replica reads start.
   * - 4
     - read registers
     - flowlet word after the eight-way bank mux, route words, replica word
   * - 5
     - candidate fields
     - ``CANDIDATES`` slots, each with the queue depth of its port from
       ``qd_depth`` plus its congestion byte. SEC-DED check and correction of
       the flowlet word read from the SRAM.
   * - 6
     - scores
     - hop weight times that sum, with the bias of the non-minimal slots
   * - 7
     - best candidate
     - minimum tree, lowest slot wins a tie
   * - 8
     - decide and write back
     - keep or choose the path with the entry read or forwarded, and write the
       entry back with this descriptor's tag, stamp and slot
   * - 9
     - tile north port register
     - decision from the partition's output register, behind an eight-entry
       FIFO

The tag takes no part in the keep rule. Two active flows that share an index
share one slot, which keeps both in order where that slot is valid in each
flow's own route entry, and the mismatch only sets the collision flag and its
counter.

The flowlet table is a read-modify-write pipeline over eight
``fakeregfile_128x64`` banks. A descriptor that follows its own flowlet on the
next cycle must see the entry just written, so stages 4 to 8 forward the
write-backs that the SRAM read missed (see the forwarding window below). The
forward from the last write-back into the tag and gap compare of stage 8 closes
in one cycle, on read data registered after the bank mux. A read of the row
written in the same cycle returns X in our SRAM model, so any unforwarded use
of it fails the testbench.

SEC-DED checks and corrects only the word read from the SRAM. A forwarded entry
carries a forwarded bit, which skips the check and clears the read's error
flags. An uncorrectable read with no forward counts as an invalid entry, and
its write-back stores a clean entry.

Every valid/ready hop between registers is sized for its registered-ready round
trip, so a link runs at one transfer a cycle with ready high and loses nothing
when ready falls. The sizes are derived below.

A route entry is a table A word and a table B word. Both are written in one
cycle in which the partition takes no descriptor, because the table is
single-port. The ring node stages one entry and lowers ``desc_ready`` for
exactly one cycle to make that bubble at once. The node holds one route write
at a time and returns a done flit. Under full load each route entry written
costs one decision slot at that port.

Replica writes use the write port of the two-port macros and take no cycle from
traffic. When the ring writes the row that stage 3 reads in the same cycle, the
node merges the written byte into that descriptor's stage-4 replica word.

After reset each partition clears its flowlet, replica and route tables in 256
cycles with ``desc_ready`` low.

Top units
---------

- South port registers, a two-entry skid buffer for each descriptor link.
- North port registers, with a buffer of four entries behind the output
  register for each decision link.
- Queue-depth broadcast. ``qd_depth`` is registered at the east edge and
  re-registered once under each partition, so that no path from a vector
  register to a partition pin is longer than about 150 um. The west copies lag
  the east ones by up to four cycles, as the interface specification states.
- Master congestion table in two ``fakeram7_256x32``, slots 0 to 3 in the first
  and 4 to 7 in the second, one 32-bit word per group. A notification is one
  read cycle and one write cycle, with a forward to a following update of the
  same word, and the new byte goes on the ring to every replica. Each macro
  takes at most one notification every two cycles, which ``ntf_ready``
  enforces from a register.
- Configuration decoder. It parses packets from ``cfg_*``, writes tile
  registers, sends table and register writes on the ring, returns read data on
  ``cfg_rsp_*``, and keeps at most one route write outstanding per partition
  with ``cfg_ready`` low meanwhile.
- Ring. One flit a cycle from the top through ``u_part3``, ``u_part2``,
  ``u_part1`` and ``u_part0`` and back, a register in every hop.
  Configuration writes and congestion updates share it by arbitration at the
  top.
- Time base. A 24-bit counter in the ``tbase_clk`` domain, registered in Gray
  code, synchronized bit by bit into ``clk``, converted to binary and sent
  along the spine as ``time_now``. A tick is 3.2 ns.
- Reset synchronizers for both domains, and a pipelined reset tree to the
  partitions.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Ports
     - Size (um)
   * - flowlet banks
     - 8 per partition
     - ``fakeregfile_128x64``
     - 1R1W
     - 8.36 x 33.6
   * - congestion replica
     - 2 per partition
     - ``fakeregfile_128x64``
     - 1R1W
     - 8.36 x 33.6
   * - route tables A and B
     - 2 per partition
     - ``fakeram_256x64``
     - 1RW
     - 16.72 x 42.0
   * - master congestion
     - 2 in the top
     - ``fakeram7_256x32``
     - 1RW
     - 8.36 x 42.0

That is 48 macros in the partitions and 2 in the top. Each sits behind a
wrapper. The project writes its own simulation models of the three macros,
because the kit's models have other ports. The macros' Liberty views are typical
only, so the constraints put a 10% derate on them, and every timing figure
through a macro is an estimate. Their pins are on the west edge on M4, and
their obstructions reach M4.

Floorplan
---------

The tile is a wide rectangle. The four partitions stand in a row, all in R0,
above a spine along the south edge. A north strip holds the decision port
registers, and an east column holds the shared units and the master table
beside the east-edge pins.

.. code-block:: text

   y (um)
    155  +---------------------------------------------------+------+
         | north strip, decision port registers              |      |
    147  |  +---------+ +---------+ +---------+ +---------+  |      |
         |  | u_part0 | | u_part1 | | u_part2 | | u_part3 |  | east |
         |  |    R0   | |    R0   | |    R0   | |    R0   |  |column|
         |  |         | |         | |         | |         |  |      |
     32  |  +---------+ +---------+ +---------+ +---------+  |      |
         | spine              [keep-out]                     |      |
      0  +-----------------------------+---------------------+------+
                                  clk, rst_n

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Region
     - Size (um)
     - Contents
   * - partition
     - 131.76 x 114.48
     - four in a row, all R0, 102.6 um high in the shrunk revision. The
       tile's runs 04 to 11 placed the earlier 125.28 um wide partition.
   * - channel
     - 10.37 (12 at most)
     - between partitions and before the east column, with 5 um at the west
       edge
   * - spine
     - 32.4 high
     - south port registers, queue-depth copies, ring and ``time_now`` hops,
       reset tree
   * - north strip
     - 8 high
     - north port registers and their buffers
   * - east column
     - 45 wide
     - master table, notification unit, configuration decoder, time base,
       and a strip of 10 um for the east-edge registers
   * - monitor keep-out
     - 20 x 20
     - centred in the spine's height and under the channel between
       ``u_part1`` and ``u_part2``, with a placement blockage, cut rows and
       routing blockages on M1 to M5
   * - M6 band
     - 60 wide, 40 high
     - from the south edge up, 20 um either side of the keep-out, with one M6
       strap pair in four
   * - tile
     - 619.1 x 155.0
     - 143.1 um high in the shrunk revision

The partition's height is fixed by the shrink, and its width follows from the
cell area (see Area and utilization). The tile's sizes follow from the
partition's, and the figures above are those of tile layout runs 12 to 14,
whose floorplan reads every size from the partition's views. It stops if a
channel leaves 10 to 12 um, or if a memory or an east or west pin lies above
the shrunk north edge. Blocks are placed on a step of 0.432 um in x and
2.16 um in y, so that the partitions' pins and rows line up with the tile's
tracks and rows, which is why the channels come out at 10.37 um.

The two master-table macros stand one above the other in the east column, in
R0 with their pins facing west to the update logic and the ring master. The
spine under them stays free for the buses that turn west.

The chip team places a 20 x 20 um process and voltage monitor in the keep-out.
It takes no cells and no routing below M6. The queue-depth hop from
``u_part2``'s copy to ``u_part1``'s must cross it, and only M6 can carry it,
because M1 to M5 are blocked there, the partitions use M1 to M5 on either side
and M7 runs north-south. The spine is 32.4 um high so that a strip of about
6 um remains on M4 north and south of the keep-out for the ring and
``time_now``.

Inside a partition the data flows from south to north. A logic band of about
20 um along the south edge takes the descriptor, the ring and the 512
queue-depth pins, and holds the hash, the candidate multiplexers and the
scores.

- The eight flowlet banks stand in the west half in two rows of four, as
  mirrored pairs (MY and R0) that face a shared pin channel of 14.04 um, which
  holds the bank mux and the forwarding logic. The rows stand 8.64 um apart,
  because nothing below M6 runs east-west over a macro and the read data needs
  that channel (layout runs 01 and 02).
- The replica pair stands in the east half on the logic band, next to the
  candidate multiplexers, and the route pair above it. Both pairs face one pin
  corridor, with their R0 macros against the east edge. The route words go
  through a register before the candidate fields and afford the longer way,
  while the replica's congestion byte is added to the queue depth in stage 5
  (runs 07 and 08).
- A middle channel of at least 10.8 um separates the two halves. With the
  macro rows and channels the core is at least 119.8 um wide, whatever the
  cell area. The 129.6 um core leaves 20.6 um for the middle channel.
- Every SRAM pin edge lies on the 48 nm grid of M4 and M5, and a thin M5
  routing obstruction inside it makes the router reach each pin from its
  channel (runs 03 to 06).
- The decision stage and the output FIFO sit near the north edge, under the
  decision pins.

The shrunk revision takes 44 rows (11.88 um) from the north of the partition
and the same height from the tile. Every macro, and every east and west pin of
the tile, therefore lies below the shrunk north edge from the base floorplan
on, and the strip holds standard cells only. The highest macro ends about 98 um
above the core's south edge (the route pair), under the shrunk core height of
100.4 um. The two revisions then share macro places and every south, east and
west pin, and the north pins keep their order. The RTL and netlist stay frozen,
so the shrunk partition must be equivalent to the base one, and all four
placements still use one partition.

Clocking and resets
-------------------

- ``clk`` enters at the south centre of the tile. The top's tree balances its
  own registers against the partitions' clock pins, using the insertion delay
  in the partitions' timing views. That delay is 270 ps at the slow corner in
  the partition's first views, and the top's port registers arrive about
  480 ps after the clock pin (tile layout runs 04 and 05).
- A register of the partition never hangs from a leaf buffer across a macro,
  because the routed wire round the macro broke the clock slew limit (layout
  run 14). It joins the nearest leaf of its own clock on its side instead.
- Each SRAM clock pin loads 25 fF, as much as fifty flops, so each SRAM has a
  clock buffer of its own, fed from one level above the leaf of the nearest
  register (layout run 00). The trees are built of LVT buffers, which take
  about a fifth off the insertion delay of RVT ones.
- In the tile, each master-table macro has a clock buffer of its own beside
  its clock pin. It copies the nearest leaf buffer of the free-running clk
  tree and shares that buffer's input, so the macro is clocked at the
  registers' depth, never behind a clock gate, and its 25 fF stay off the
  registers' leaves (tile run 11).
- The tile's port registers are held within 30 ps of their mean arrival at
  every corner. That is the tighter reading of the kit's bar, which can also
  be read as 5% of the period. The flow estimates every wire by the kit's
  extraction rules, so the tree is balanced on the delays that the routed
  trunks will have. With the plain wire values, the routes moved the port
  registers by up to 30 ps after the tree (run 09 ended at -32.0 to
  +27.7 ps). With the rules, the global route reads each register within
  6.4 ps of the final extraction (tile run 11), and the spread is judged
  there, before detailed routing.
- ``tbase_clk`` feeds only the time-base counter and its Gray register in the
  east column. The Gray bits cross into ``clk`` through two-flop
  synchronizers. The constraints bound each crossing by the maximum delay of
  the targets instead of a false path, so that the bits of one count arrive
  within one ``clk`` cycle of each other.
- Resets are synchronous inside, because no ASAP7 scan flop has an
  asynchronous reset. Each reset pin goes through a synchronizer of its own
  domain, and ``rst_n`` then runs through a pipelined tree to the partitions.
  Their minimum lengths are given in the interface specification, Resets.

Scan and clock gating
---------------------

- Full scan. Every flop is a scan flop, and the scan ports stand in the RTL of
  both levels.
- A partition has four chains, and the tile has sixteen. Tile chain k runs
  from ``scan_in[k]`` through a segment of the top's own flops into partition
  k/4's chain k mod 4, and from its ``scan_out`` to ``scan_out[k]``.
- The chains are stitched by location after the first global placement, in
  serpentine order.
- The time-base flops open chain 15, behind a lockup latch on their own clock.
- The partition's chains hold 892, 892, 892 and 891 flops. The tile's own
  6,852 flops are dealt out in sixteen segments of 428 or 429, taken as
  stripes from west to east. The chains into ``u_part2`` and ``u_part3`` take
  stripes east of their partition, because the east column holds more flops
  than a partition's width of the spine.
- The tile's sixteen chains are 1,319 to 1,321 flops long, 21,120 in all, so a
  load shifts in 1,321 cycles (13.2 us at 100 MHz). Before the segments were
  balanced the chains were 1,104 to 1,700 flops long and a load took 1,700
  cycles (tile run 15).
- No segment ends on a synchronizer's first stage.
- Flops are swapped for their scan twins after the floorplan, so synthesis
  keeps plain flops (``DFFHQNx1`` becomes ``SDFHx1``).
- Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
  ``rtr_clock_gate``, with their test enable on ``scan_en``, so every gate is
  open in shift.
- In ``shift`` every clock runs at 10 ns (100 MHz).

Power
-----

- The partition's grid runs on M1 to M5 and ends on M5 straps, which are its
  supply pins.
- The top runs M6 and M7 over the whole tile, joins the partitions' M5 straps
  by a macro grid, and its supply pins are on M7.
- The static-drop target is shared between the two levels, as derived under
  Static IR drop.
- Over the keep-out the top's M6 straps are thinned to leave the M6 band to
  signals.

The power run of sign-off 05 (release 1.0) reads 103.6 mW a partition and
432.1 mW for the tile, at TT on the activity of the ``+test=workload`` run.
Both figures include the 3 mW per SRAM that the sign-off command adds to each
macro's own power, so 36 mW in a partition and 6 mW more at the top for the
master table. The tile counts each partition at its own run's figure, so its
432.1 mW carries 150 mW of that allowance. The rest is split as follows, from
the runs' instance power and totals.

.. list-table:: Power of release 1.0 in mW, sign-off 05, TT
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - Partition
     - Shrunk partition
     - Tile
     - Shrunk tile
   * - SRAM views' own power
     - 60.8
     - 60.8
     - 249.0
     - 249.1
   * - 3 mW per SRAM added by sign-off
     - 36.0
     - 36.0
     - 150.0
     - 150.0
   * - registers and logic
     - 5.2
     - 5.4
     - 25.0
     - 25.9
   * - clock tree
     - 1.6
     - 1.6
     - 8.1
     - 8.3
   * - total
     - 103.6
     - 103.9
     - 432.1
     - 433.2

The tile's columns hold its four partitions and the top's own share. The top
alone adds 5.7 mW of master-table views, the 6 mW allowance of its two SRAMs,
4.1 mW of registers and logic and 1.8 mW of clock tree (shrunk 5.7, 6, 4.2
and 1.9 mW). The SRAM views are typical-only, so every figure is an estimate.

Derivations
-----------

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization counts standard cells with taps, without fill or decap, plus the
macros, over the core. The core height of the partition is fixed by the
shrink. With 416 rows (112.32 um) and 44 rows taken away, utilization rises by
the factor 416/372 = 1.118, from 50% to 55.9%, which is the 56% of the
targets. The width follows from the cell area after the flops are swapped for
scan flops, grown for taps, clock tree, repair and hold buffers, plus the
macros, at 50%, and is at least the 119.8 um that the macro rows need.

The partition's figures below are those that the floorplan of layout runs 14
and 15 reads from the netlist of the frozen RTL, with six candidates. The
top's come from the synthesis at commit fe2096a.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition (um2)
     - Top's own (um2)
   * - flowlet and replica macros, 10 x 8.36 x 33.6
     - 2,809
     -
   * - route macros, 2 x 16.72 x 42.0
     - 1,404
     -
   * - master table, 2 x 8.36 x 42.0
     -
     - 702
   * - standard cells with scan flops
     - 2,311 (12,836 cells, 3,567 flops)
     - 2,684 after synthesis (16,147 cells, 6,852 flops)
   * - growth of 32%
     - 740
     -
   * - total
     - 7,264
     -
   * - core at 50%, 112.32 um high
     - 14,529, so 129.4 um wide, rounded up to 129.6 um (2,400 sites)
     -
   * - shrunk core, 100.44 um high
     - 55.8%
     -

The macro rows need 4 x 8.36 + 2 x 14.04 um for the flowlet pairs and their
channels, 10.8 um of middle channel and 2 x 16.72 + 14.04 um for the east
pairs and their corridor, 119.8 um in all, which the 129.6 um core holds. With
a 1.08 um margin the partition is 131.76 x 114.48 um. The tile is then about
5 + 4 x (131.76 + 10.37) + 45 = 618.5 um wide and 32.4 + 114.48 + 8 um high.
With the first partition of 125.28 um the placement steps and the rows gave
593.1 x 155.0 um, and with this one they give 619.1 x 155.0 um (tile run 12).

The growth was first planned at 15%, which gave a core of 123.12 um. The
layouts grew more, mostly by hold buffers (about one a flop, for the SRAMs'
50 ps of hold and the inputs' minimum delay of 0), and layout run 11 ended at
52.5%. The growth is therefore measured as the cells and taps of the final
database over the scan netlist at the floorplan:

.. list-table::
   :header-rows: 1

   * - Layout run
     - Core width (um)
     - Cells and taps (um2)
     - Growth
     - Utilization
   * - 11
     - 123.12
     - 3,052
     - 1.32
     - 52.5%
   * - 12 and 14
     - 129.60
     - 3,001
     - 1.30
     - 49.6%
   * - 13
     - 128.52
     - 3,096
     - 1.34
     - 50.6%
   * - 15
     - 129.60
     - 3,005
     - 1.30
     - 49.6%

Repair adds a different number of buffers in each run, so the growth moves by
about 2% for the same netlist. The flow takes the mean, 1.32. The core width is
rounded up to 20 sites, and at 129.6 um the utilization stays between 49.6%
and 50.2% over the measured range, where the next step down (128.52 um) would
reach 50.6%. The shrunk partition of run 15 comes to 7,219 / 13,017 um2, or
55.5%.

The specification estimated 20,000 cells a partition and 12,000 of the top's
own. The frozen RTL with six candidates, the most that the requirements
accept, synthesizes to 12,836 cells a partition and 16,368 in the top, and
these measured figures replace the estimates. The top's figure is that of
sign-off 05 (release 1.0), synthesized against the partition's timing view; against the
partition as a black box it read 16,521. Neither is a target: the
function sets the size, and only the ceilings of 40,000 and 24,000 bind.

The partition comes in under the estimate because its pipeline holds fewer
registers than assumed. Its width is set by the six candidates scored side by
side. Buffers of the tree, repair and hold took the placed count to 20,329 in
run 15 (taps not counted), and to 18,409 in run 17, where hold repair pads
only the ends that miss. The top exceeds its estimate because of registers
that the architecture needs:

- the east queue-depth register and its four copies, 5 x 512 = 2,560 flops
- the north buffers and output registers, 4 x 5 x 96 = 1,920 flops
- the south skid buffers, 4 x 2 x 176 = 1,408 flops
- the rest of the top, about 950 flops

The top is sized by its wiring and its pins rather than by its cells, and its
own logic fills under 10% of the tile outside the partitions.

Pins per edge
~~~~~~~~~~~~~

Pins on the south and north edges are on the vertical layers M3 (36 nm pitch)
and M5 (48 nm), and pins on the east and west edges on M4 (48 nm, horizontal).
The counts are signal pins, and the lengths are those of the shrunk revision
where they differ.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Pins
     - Tracks
     - Tracks per pin
   * - tile south
     - 593
     - 714 (4 x 178, ``clk``, ``rst_n``)
     - 12,354 on M5
     - 17.3
   * - tile north
     - 593
     - 392 (4 x 98)
     - 12,354 on M5
     - 31.5
   * - tile east, below the shrunk north edge less 4 um
     - 138
     - 668
     - 2,875 on M4
     - 4.3
   * - tile west
     - 72
     - 33 (``scan_en``, 16 in, 16 out)
     - 1,500 on M4
     - 45
   * - partition south
     - 132
     - 889
     - 3,660 on M3, 2,745 on M5
     - 7.2 on both
   * - partition north
     - 132
     - 98
     - 2,745 on M5
     - 28.0

The partition's south edge holds, west to east, scan (9), ``ring_out_*``
(81), ``desc_*`` (178), ``time_now``, ``part_id`` and ``rst_n`` (27),
``qd_depth`` (512) around ``clk``, and ``ring_in_*`` (81). The partition has
no pins on its east and west edges. Spread over M3 and M5 that is a
pin every seven tracks. The descriptor pins of the tile stand right under the
partition's, so that each south port register sits on a straight line between
them, and the decision pins likewise over the partition's.

The east edge is the tightest. Its 668 pins (``qd_valid`` and ``qd_depth``
513, ``ntf_*`` 21, ``cfg_*`` 67, ``cfg_rsp_*`` 65, ``tbase_clk`` and
``tbase_rst_n``) stand on M4 at an even step of about 0.206 um, a little over
four tracks, from 1 um above the south edge to 4 um below the shrunk north
edge, with ``qd_*`` lowest, nearest the spine.

Latency
~~~~~~~

The tile's south port register accepts at edge 1 and the north port register
is loaded at edge 9 (see the pipeline table). The north link accepts at edge 10
at the earliest, so the latency is 9 cycles against the limit of 11, and two
stages are held in reserve for timing closure. Inside the partition the
descriptor is taken into the input register at edge 2 and its decision is
taken by the tile at edge 9, seven cycles later.

Flowlet forwarding window
~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptor D reads its flowlet row at edge 3 and writes the entry back at edge
9. The write-back register loads at edge 8 and drives the SRAM's write port
through the SEC-DED encoder, which is not registered. The read at edge 3
misses every write that reaches the SRAM at or after that edge, so a
predecessor up to six cycles ahead is missed. The row written at the read edge
itself reads as X and counts as missed. A registered encoder would make the
window seven.

.. list-table::
   :header-rows: 1

   * - Predecessor ahead by
     - Caught at
     - Source
   * - 1 cycle
     - stage 8
     - the write-back register, selected without a new compare
   * - 2, 3, 4 cycles
     - stages 7, 6, 5
     - the write-back register, when the index matches
   * - 5 cycles
     - stage 4
     - the write-back register
   * - 6 cycles
     - stage 4
     - a copy of the write that the SRAM took at this descriptor's read edge
   * - 7 or more
     - the SRAM read
     -

Each stage replaces its carried entry, so the latest predecessor wins. The
forward of stage 8 closes in one cycle because stage 7 computes both outcomes
ahead: the gap and tag compares of the carried entry, and those against the
descriptor one ahead, whose stamp and tag are already known. Stage 8 only
selects by the index match that stage 7 registered. The stamp gaps are
subtracted in stage 6 where the entry is already known, so stage 7 subtracts
only where it takes the write-back of its own cycle.

FIFO and skid depths
~~~~~~~~~~~~~~~~~~~~

Every ready is driven from a register, so a sender sees a fall of ready at
least one cycle late. The buffers are sized from those loops, and each keeps
its ready high only while everything that can still arrive fits.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Buffer
     - Depth
     - Reason
   * - tile south port
     - 2
     - ``desc_ready`` is a partition register, so it is still high for one
       edge after the partition stops, and a second descriptor arrives with
       the first still held.
   * - partition output FIFO
     - 8, behind the output register
     - The pipeline cannot hold back the six descriptors in stage registers 2
       to 7. One more can transfer at the next edge, and one after it because
       ``desc_ready`` is a register. With the FIFO empty and the pipeline full
       that is eight, so eight entries carry one decision a cycle and fewer
       cannot.
   * - tile north port
     - 4, behind the output register
     - The partition registers ``dec_ready`` at its boundary and sends only
       where that copy was high, and the tile's ``dec_ready`` is itself a
       register, so two decisions can still arrive after the tile lowers it.
       Counting the output register, the decision arriving and the two that
       may follow, four entries carry one decision a cycle.

The interface specification, Partition ports, states the push with a
one-cycle lag on the decision link. The testbench shows 1.0 decisions a cycle
with ``decN_ready`` held high, and no loss or duplicate with it low for 1, 2, 3
and 10 cycles and at random.

Spine wiring and the M6 band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An M6 strap pair of the top is 0.672 um wide and takes about 12 of the 67
tracks in its 4.32 um pitch.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Wires
     - Tracks
   * - spine, 32.4 um on M2, M4 and M6
     - 513 queue depth, 162 ring, 24 ``time_now``
     - 900 + 675 + 506 before straps
   * - beside the keep-out, two strips of about 6.2 um on M4
     - 162 ring, 24 ``time_now``
     - 258
   * - the keep-out itself, 20 um of M6
     - 513
     - 312
   * - the M6 band, 40 um with all nine strap pairs
     - 513
     - 625 less 108, so 517
   * - the M6 band, 40 um with three strap pairs
     - 513
     - 625 less 36, so 589

The keep-out's own height gives only 312 M6 tracks for 513 wires, which is why
the band reaches about 8 um over the partitions' south edge. With every strap
pair the band would be full, so only one pair in four is built over it and
the band is 87% used. The M6 straps start 3.24 um above the south edge, which
puts the partitions' south edge and its row of pins midway between two strap
pairs. Away from the band the hop may leave M6 for M4, because beyond it the
hop meets the full set of M6 straps. The top's global route is checked for
overflow at the keep-out.

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V (typical)
     - At 0.63 V (SS)
     - SRAM load
   * - partition, from its M5 straps to its cells
     - 2%
     - 14 mV
     - 12.6 mV
     - 12 x 3 mW = 36 mW
   * - top, from its M7 pins to the partitions' straps and its own cells
     - 1%
     - 7 mV
     - 6.3 mV
     - 2 x 3 mW, and the four partitions' whole load
   * - tile
     - 3%
     - 21 mV
     - 18.9 mV
     - 150 mW of SRAM

The two drops add because they are in series. The partition's check feeds its
grid at its M5 straps as ideal sources, and the top's check ends at those
straps. A cell in a partition sees the top's drop at the strap plus the
partition's drop below it. The top's check must therefore carry the current of
the four partitions as well as its own, or it reads too low. The cell power
comes from the activity of the ``+test=workload`` run.

Timing across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition pin but ``qd_depth`` is registered at both ends, so a path
from a top register to a partition register is one period split between the
two levels. The partition is closed alone with an input and output delay at
its pins. The top is timed with the partition's timing views, whose arcs
carry the inside of the path, and a flat run across the hierarchy checks the
sum. ``qd_depth`` feeds the candidate multiplexers directly, so it needs a
short input delay, and its top register is placed under the partition.

The constraints of the partition use these values, counted from the mean
arrival of the clock at the registers.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Delay outside
     - Left inside the partition
   * - registered inputs (``desc_*``, ``dec_ready``, ``ring_in_*``,
       ``time_now``, ``part_id``, ``rst_n``, ``scan_in``)
     - 600 ps
     - 370 ps to the input register
   * - registered outputs (``desc_ready``, ``dec_valid``, ``dec_data``,
       ``ring_out_*``, ``scan_out``)
     - 600 ps
     - 370 ps from the output register
   * - ``qd_depth``
     - 200 ps
     - 770 ps through the 128-way multiplexer to the stage-5 register
   * - ``scan_en``
     - 400 ps
     - 570 ps for its buffer tree to every scan flop and clock gate

The left-over figures are the period less the delay and the 30 ps setup
uncertainty. The top has the other 600 ps for a register, up to about 150 um
of wire and the clock skew between the levels.

RTL freeze
----------

The RTL is frozen at commit e0597bf. After it, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit. The first full pass gave these areas, which fix the outline at 50%
utilization.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells (um2)
     - Macros (um2)
     - Core (um2)
     - Source
   * - ``rtr_part``
     - 2,939 (21,184 placed cells with taps)
     - 4,213 (10 ``fakeregfile_128x64``, 2 ``fakeram_256x64``)
     - 13,829 (123.12 x 112.32 um), 52.4% used
     - the partition's whole sign-off run on its first final layout
   * - ``rtr_tile``
     - 4,584 of its own (29,743 placed cells)
     - 702 (2 ``fakeram7_256x32``) and 4 partitions of 15,084 each
     - 619.1 x 155.0 um
     - tile layout run 14

At 50% the partition core needs about 14,500 um2, so at the fixed height of 416
rows (112.32 um) its width is about 129 um. Layout runs 14 and 15 set it at
129.6 um (see Area and utilization). The shrunk core of 372 rows then holds the
same area at about 56%. The layouts of release 1.0 come to 48.5% and 54.6%,
lower because hold cells were recovered after the outline was fixed.

Changes after the design review
-------------------------------

The plan was reviewed by reviewers who had only the requirements and the plan.
Their findings and the fixes are in the Clarion-RTR design review, together
with four cases found later by reading the plan. Three of the fixes changed
the interface:

- The flowlet entry stores the slot of the chosen path instead of its port and
  group, and a kept flow takes the port and group from its own route entry at
  that slot. The freed bits widen the tag to 37 bits, taken from the 64-bit
  CRC (interface specification, Hash and Flowlet entry).
- The keep rule takes a gap of at most the threshold, and the specification
  states the one-unit tolerance of the truncated stamps (interface
  specification, Decision rule).
- Candidate rotation looks only at valid slots, so a valid path is never
  passed over for invalid ones (interface specification, Decision rule).

ECO 1: SRAM clock gating
------------------------

Release 1.0 spends most of its power in the SRAM clocks. On the workload run
of sign-off 05 the partition draws 103.6 mW, of which 60.9 mW is the SRAM
views' own power and 36 mW the 3 mW per SRAM that the sign-off command adds to
each macro. The views charge 1.345 pJ on every edge of every clock pin,
enabled or not, so a clock pin costs 2.69 mW at 1 GHz whatever its traffic. ECO
1 gates each sparse SRAM clock with its own enable, as a late change on the
routed databases of release 1.0, and is released as 1.1.

Enable duty
~~~~~~~~~~~

The duty is the share of the 5,089 ``clk`` cycles of the workload run in which
the port's enable pin is high (``make eco1-duty``, record "ECO 1: SRAM enable
duty on the workload run"). A pin whose enable is low in most cycles of that
run, the run that the power goals are judged on, is gated. The last column
gives the duty in the run's 2,000 cycles of sustained traffic.

.. list-table::
   :header-rows: 1

   * - Port
     - Enable
     - Duty in ``u_part0`` (four partitions)
     - Gated
     - Sustained (four partitions)
   * - flowlet bank read clock, 8 a partition
     - ``bank_read``
     - 1.9 to 10.9% (0.8 to 11.5%)
     - yes
     - 2.0 to 26.9%, read and write
   * - flowlet bank write clock, 8 a partition
     - ``bank_write``, clear included
     - 7.5 to 16.5% (6.4 to 17.1%)
     - yes
     - (with the reads)
   * - replica write clock, 2 a partition
     - ``replica_store``, clear included
     - 12.2 and 15.8%
     - yes
     - below the reads
   * - replica read clock, 2 a partition
     - ``replica_read``
     - 8.2 and 35.1% (8.2 to 35.1%)
     - yes
     - 18.7 to 48.2% and 51.8 to 81.3%
   * - route table clock, 2 a partition
     - ``route_enable``
     - 49.5%
     - no
     - 100%
   * - master table clock, 2 in the top
     - ``chip_enable``
     - 23.1 and 25.6%
     - yes
     - 40.5 and 46.3%

The route tables stay ungated. Their enable is high in every cycle that
carries a descriptor, so the 49.5% is the share of the run with traffic, and
at the specification's rate of one descriptor a cycle it is 100%. The replica
reads were expected to be busy, but each replica serves only the groups of its
half, and both are low in most cycles on every partition. At full load the
busier replica's read enable is high in most cycles, so its gate saves less
than a fifth of that pin's clock power there, but a gate never costs more
than its own power.

The gate
~~~~~~~~

- Each gated pin gets a clock gate of its own in the SRAM wrapper
  (``rtr_sram_clock_gate``), with the enable that drives the pin's enable
  today and ``scan_en`` on its test input, so every gate is open in shift.
  The macro's enable pins keep their signals.
- In release 1.0 each SRAM's clock pins hang on one buffer beside them
  (``clkbuf_sram_*``, ``BUFx12`` in the partition, ``BUFx4`` for the master
  table), which the tree fed from one level above a register leaf. A
  register file's two gates take its buffer's place, one for each pin, and
  each master-table gate takes its macro's buffer's place.
- Each gate drives its pin as the buffer did, so the SRAM clock arrives at
  SS and FF within 10 ps of release 1.0 and its slew stays within the views'
  227 ps. The partition's gate is ``ICGx5_ASAP7_75t_SL``. An ``ICGx8DC``
  would drive the pin well, but its 5.7 fF clock pin (1.2 fF for the
  ``BUFx12``) took the shared tree net of four banks from 19 to 63 fF and
  made their clocks up to 21 ps late. A gate of ``ICGx1`` strength gives
  about 190 ps and a 370 ps slew at SS into one pin. The master table's gate
  is ``ICGx3_ASAP7_75t_L``, within 2 ps of the ``BUFx4``. The wrapper's RTL
  names an ``ICGx8DC``, and the layout sizes it, as for any cell. The arrival
  tables are in the records "ECO 1 on the partition" and "ECO 1 on the tile".
- The SRAMs still hang at the registers' depth of the free-running tree, as
  under Clocking and resets, each behind its own gate and never behind a
  register group's gate.
- The gate's enable and the macro's enable pin are one net, which the ECO
  stage checks for every gate. The ECO netlists are proved equal to the
  patched RTL, and the patched RTL is run in lockstep with release 1.0's on
  the testbench (record "ECO 1: lockstep with release 1.0").

Enable timing budget
~~~~~~~~~~~~~~~~~~~~

The gate checks its enable at its own clock pin, one gate delay ahead of the
SRAM clock, and needs a longer setup than the macro's enable pin. The worst
read enable reaches the bank through the CRC fold of the stage-2 descriptor
and the bank decode, and sign-off gives it 152 ps of setup at the macro (bank
4). The ``ICGx5`` adds about 55 ps of clock delay ahead of the pin and needs
about 53 ps of setup at SS, against the view's 55 ps with its derate, so
about 95 ps remain at the gate. Hold on the enables gets easier, since the
gate's clock comes earlier. Each enable class is given at both revisions in
the record "ECO 1 on the partition".

The layout's own timer read these enable and data pins about 150 ps worse
than sign-off in release 1.0. The cause is the router's sign-off aim, which
release 1.0's databases carry and which adds late-data factors and coupling
that sign-off does not apply (record "Timer correlation"). The ECO stage turns
it off, times the start on sign-off's extraction and constraints, and after
the incremental route repairs on sign-off's extraction of every net it did not
touch and the layout's own extraction of the rerouted nets. The sign-off runs
of the ECO configurations then judge a fresh extraction of every net.

Expected saving
~~~~~~~~~~~~~~~

Gating saves (1 - duty) of each gated pin's 2.69 mW. In ``u_part0`` that is
20.4 mW on the bank reads, 19.2 mW on the bank writes and 8.8 mW on the
replicas, so the partition falls from 103.6 to about 55 mW, of which 36 mW is
the sign-off allowance. The master table saves 4.1 mW, and the tile falls from
432.1 to about 234 mW. The goals are 70 mW a partition and 300 mW a tile at
both revisions, given in the ECO configurations. These figures rest on the
kit's typical-only SRAM views and the specification's 3 mW a macro, so they
are estimates, and the static drop is judged again on the ECO layouts.

Layout of the ECO
~~~~~~~~~~~~~~~~~

- Release 1.0's RTL, constraints and scripts stay, so make still rebuilds
  release 1.0. The RTL change is the patch ``eco/eco1.patch``, which make
  applies to a copy under ``build/``, and the ECO configurations' design
  files name that copy.
- The ECO is a scripted stage on each revision's routed database of release
  1.0. The buffers come out, the gates are placed in free sites beside their
  SRAM's clock pins with every other cell held in place, the changed nets are
  rerouted incrementally, and setup and hold are repaired, followed by fill,
  GDS and views.
- The tile's ECO takes the ECO partition's views and gates the master table
  in the same way.
- Each ECO configuration (``rtr_part_eco1``, ``rtr_part_shrink_eco1``,
  ``rtr_tile_eco1``, ``rtr_tile_shrink_eco1``) includes limits identical to
  its base's and holds ports, pins, pin order, outline and placement of
  release 1.0's layout of the same revision. The removed buffers are the only
  exceptions.
- The final netlists are proved equal to the resynthesized patched RTL and to
  the patched RTL, and the shrunk ECO partition equal to the base ECO
  partition.

Recovery: a layout timed as sign-off times it (release 1.2)
-----------------------------------------------------------

Cause
~~~~~

Release 1.0's timing hook turns on the router's model of sign-off
(``set_signoff_aim`` with its defaults: a 1.04 factor on late data, coupling
delay on every net, stacked inputs) in every stage, while the sign-off command
times by the libraries' tables alone, with the same 5% OCV and SRAM derate.
The timer correlation record measured the gap on release 1.0's partition: over
the 100 worst endpoints of the flow's reading, setup at SS read 156 ps (mean)
and hold at FF 34 ps below sign-off, and every repair worked to that reading.
The same netlist laid out with the model off came to 15,817 placed cells
against 18,409, 421 hold cells against 1,603 and 5.3% SLVT against 18.0%.
Release 1.2 lays both revisions out again from the patched RTL of ECO 1 with a
flow whose timer agrees with sign-off. The base revision goes to the stepping
in floorplan in place of release 1.1's, and the shrunk revision to the next
stepping. Pins, abstract footprints and the north pin map do not change.

Timing model
~~~~~~~~~~~~

The router gives two aims for a sign-off by tables alone: ``-placed`` on
estimated wires (share 1, coupling 1, stacks 0, ports 0) and ``-plain`` on
routed wires (``-placed`` with pin resistance). Timed on release 1.0's final
partition by the correlation record's method (the 100 worst endpoints of setup
at SS and hold at FF, flow against sign-off), both read within 0.2 ps of the
aim turned off: setup at SS 12.8 and 13.0 ps below sign-off (mean), hold at FF
2.8 and 2.9 ps below, the rest being the flow's heavier extraction. The aims
are chosen over no aim because they keep the virtual clocks of the port
budgets following the built tree, as release 1.0's stages do, where ``-off``
leaves them at the latency they had. A second timing hook in ``tools/`` sets
``-placed``, or ``-plain`` once the database holds routed wires, chosen by the
make variable ``PART_TIMING_HOOK``, whose default stays release 1.0's hook; the
tile's stages already time by the tables alone.

Margins
~~~~~~~

- The flow's extraction loads nets 10 to 15% more than sign-off's, which is
  setup pessimism and can be hold optimism: on release 1.0's partition with
  the aim off the flow read hold up to 3.3 ps better than sign-off over its
  own 100 worst endpoints, and up to 12.9 ps better over sign-off's 100 worst
  (the port ends, whose budgets the flow's session places differently). So
  the last setup and hold repair of each level is timed on the sign-off
  command's extraction of the routed, filled layout, with the mode's
  constraints and the aim off, as ECO 1's repair was; on release 1.0 that
  reading is within 1 ps of sign-off's.
- The partition keeps 6 ps of hold beyond the 10 ps uncertainty at FF in
  every hold repair, because flat timing reads hold inside a block 4 to 6 ps
  worse than the block alone.
- The tile keeps no hold margin on the flow's routed wires (10 ps in release
  1.0, which had no repair on sign-off's extraction) and 2 ps at its last
  repair on sign-off's extraction, which takes the misses that the extraction
  probe found the flow reading above sign-off (3.4 ps on the base tile's scan
  hops, 8.5 ps at the shrunk tile's input ports). A first base tile with 4 ps
  on routed wires held 1,872 hold cells, and its last repair found one end to
  mend.
- No setup margin is added: setup pessimism stays in the flow's extraction.

Routing of the tile's last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile routes on M1, so the last repair routes again, besides the nets
whose pins it changed, the signal nets that the router's markers name (clock
nets keep their wires, which rerouted moved the shrunk tile's clock arrivals),
and mends what is left with the router's own command. The shrunk tile's first
layout had one marker at sign-off in rule V0.M1.AUX.3 (a V0 as wide as its
M1): the tile's route had taken a net to a hold buffer's input through two
VIA12s, one below and one above the pin's horizontal M1 bar, so that the M1
between them widened the metal over the cell's V0. The repair therefore also
routes again every net whose M1 crosses one of its own pins' horizontal bars
so (a script lists them from the routed DEF and the cells' LEFs: 23 nets on
that tile, 13 on the base tile), and in all its routes and mends keeps the
vias onto the cells' M1 pins inside the pins where it can. The tile's own
routing stage is release 1.0's and is not changed.

SRAM clock gates
~~~~~~~~~~~~~~~~

The gates are the patch's ``ICGx8DC`` cells, from synthesis with release
1.0's settings. The clock tree stage places each beside its SRAM's clock pin,
2 um out on the side the pin faces, holds it off the tree while the tree is
built, and then hangs each SRAM's gates on a copy of the tree driver from
which release 1.0's SRAM buffer hung, placed amid the gates, so that they see
that net's arrival without loading it. Every ``ICG*`` cell is dont-use, so no
repair resizes a gate. Two other ways were laid out and measured first: the
gates straight on that net (twelve gates on one net put the bank clocks up
to 85 ps behind their registers at SS) and the gates as sinks of the tree
(each SRAM clock 40 to 55 ps behind its registers). The master table's two
gates at the top take its buffer's place on the nearest free leaf's input net,
as in release 1.0.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

Floorplan, outline, supply grid and macro places are release 1.0's at each
revision; the core width is fixed at release 1.0's 2,400 sites, which the
patched netlist's area would otherwise set anew. Release 1.0's pin placement
follows the netlist, so the pins are taken from committed pin-and-outline DEFs
of release 1.1's layouts (``flow/released/``), which the floorplan restores
and which are the starts of each recovery configuration's ``[frozen]`` table
(ports, pins, pin order, outline and the macros' places). The shrunk
revisions take their base's as in release 1.0.

Expected figures
~~~~~~~~~~~~~~~~

From the correlation record's trial and the margins above: a partition of
about 16,000 placed cells (at most 17,000), about 5% SLVT (at most 9.0%), 450
to 700 hold cells (at most 800), power at or under release 1.1's 55.0 and
55.3 mW, and utilization of about 47% and 52.5% in release 1.0's outlines,
which were sized for release 1.0's cells. Nothing is padded. The tile's own
hold cells: at most 1,520, half of the 3,039 before the closure work.

ECO 2: the threshold travels with the stamp (release 1.3)
---------------------------------------------------------

The partition takes a descriptor's stamp with the FLOWLET resolution as it
enters (stage 2) and compares its gaps with the threshold at the edge from
stage 6 to 7. Release 1.3 takes the threshold into the flowlet pipeline with
the stamp and carries it to the compare, 16 flops in each of stages 3 to 6,
so that one FLOWLET value serves each descriptor. SCORE's three fields feed
the scorer at one edge, three edges after entry, and stay. The patch is
applied after ECO 1's to a copy of release 1.0's RTL, and both revisions are
laid out again by the recovery flow with the same pins, outlines and goals.

Checks of our own
-----------------

The sign-off command does not measure these, so project scripts do:

- partition utilization, channel width and the SLVT share
- north pin order, and identity of the south, east and west pins between the
  revisions
- flat timing across the hierarchy
- clock-tree skew and insertion delay at the tile's port registers
- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- the cell count against the ceilings of 40,000 a partition and 24,000 in
  the top

Status
------

Release 1.0 is commit 292d4ed. Its ``make signoff`` from a clean checkout
(sign-off 05) meets every target of the table above at both levels of both
revisions, by the sign-off command and the checks of our own, with one
exception in judgement: the top's static drop of 1% is met by our own check
(0.71% base, 0.53% shrunk), while the sign-off command, which draws each
partition's power along one row of its straps, reads 3.63% and 4.25% and
leaves both tiles open on that row. The README gives every figure with its
run.

Release 1.1 is commit 05af51e: release 1.0 with ECO 1. Its ``make signoff``
from a clean checkout (sign-off 06) ran all eight configurations, release
1.0's and ECO 1's, with every own check. Both ECO partitions pass (SIGNOFF
PASS), and both ECO tiles are open only on the same static-drop row, at 1.93%
and 2.26%, where our own check reads 0.70% and 0.52%. The power goals are met,
at 55.0 and 55.3 mW a partition and 233.7 and 234.9 mW a tile, and every
other target of the table above holds at both levels of both revisions.

Release 1.2 is commit 586e549: both revisions laid out again from the patched
RTL with the recovery flow above. Its ``make signoff`` from a clean checkout
(sign-off 07) took 169 minutes, within the five hours allowed. Both partitions pass (SIGNOFF PASS) and
both tiles are open only on the same static-drop row, at 1.92% and 2.25%,
where our own check reads 0.34% and 0.44%. Every recovery goal is met: 15,730
and 15,863 placed cells a partition, 430 and 431 hold cells, 4.8% and 7.8%
SLVT, 699 and 1,093 hold cells of the tiles' own, power under release 1.1's
at every level, utilization 47.2% and 52.8%. Listed misses: the SRAM clock
offsets of C1, the correlation band at the tiles (one base and six shrunk
setup endpoints with over 100 ps of slack read up to 8.7 ps better in the
flow), and the base tile's port-register skew, which sign-off reads at 30.07
ps against the 30 ps of the table above.

Release 1.3 is commit d22695d: release 1.2's recovery layout of the RTL with
ECO 2 as well. Its ``make signoff`` (sign-off 08) ran from a clean checkout,
and again in the same checkout after the tile repair's fix for a crossing over
a V0 that the first run's DRC found on the shrunk tile. Both partitions pass
(SIGNOFF PASS) and both tiles are open only on the same static-drop row, at 1.92% and 2.25%,
where our own check reads 0.70% and 0.56%. Every recovery goal is met:
15,874 and 16,062 placed cells a partition, 404 and 557 hold cells, 4.0% and
5.7% SLVT, 1,346 and 894 hold cells of the tiles' own, power at or
under release 1.1's at every level. Listed misses: the SRAM clock offsets of
C1, the correlation band at the tiles, the shrunk tile's port-register skew
(42.3 ps against the 30 ps of the table above) and the flat timing of both
tiles (the base tile's ``u_part1`` 30.5 ps after its top, and the shrunk
tile's port registers).
