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

The north pins face the queue-manager tile. Their map (name, layer, x in each
revision) is generated from the routed tile of each revision, and the
neighbour's owner signs it before the shrunk revision is released. The map is
not built yet.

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
order. Their effect is specified in the interface specification, Resets. In
scan shift every clock runs at 10 ns, with ``scan_en`` high.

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
M6/M7 grid over the whole outline. The tile's static-drop budget of 3% per rail
is measured from these pins, so the drop of the chip's grid down to them comes
on top. The budget counts 3 mW for each of the 50 SRAM macros.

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

Each view is built by make from a clean checkout into ``build/``. None is
committed to the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Partition (``build/rtr_part/``)
     - Tile (``build/rtr_tile/``)
   * - GDS
     - ``views/rtr_part.gds``, by ``make gds-part``
     - ``6_final.gds``, by ``make final-tile``
   * - LEF
     - ``views/rtr_part.lef``, by ``make views-part``
     - no make target yet
   * - Liberty (SS, TT, FF)
     - ``views/rtr_part_ss.lib``, ``_tt.lib``, ``_ff.lib``, by
       ``make views-part``
     - no make target yet
   * - netlist
     - ``views/rtr_part.v``, by ``make views-part``
     - ``views/rtr_tile.v``, by ``make final-tile``
   * - SPEF
     - ``views/rtr_part.spef``, by ``make views-part``
     - ``views/rtr_tile.spef``, by ``make final-tile``
   * - SDC
     - ``constraints/rtr_part.func.sdc``, ``rtr_part.shift.sdc``
     - ``constraints/rtr_tile.func.sdc``, ``rtr_tile.shift.sdc``, and
       ``views/rtr_tile.sdc`` written by ``make final-tile``

The partition's views were first built in its layout run 06, and the tile's
GDS, netlist, SPEF and SDC in its layout run 07. None is signed off yet, and
the tile's LEF and Liberty views have no make target yet. The SRAM timing
inside the views rests on the kit's typical-only macro models with a 10%
derate, so every timing figure through a macro is an estimate. Both revisions
are handed over in the same form, with the databases. The design is not signed
off until the sign-off command gives SIGNOFF PASS at every level, and no view
is final before then.
