Shrink 02: the shrunk tile, and hold at the tiles' ports
=======================================================

The shrunk tile is laid out with ``make final-tile-shrink`` from the base tile's synthesized netlist, on the
shrunk partition's views, with the base's stage scripts. Its floorplan takes every south, east and west pin
and every macro place from the base's final layout, and lowers the north pins by 11.88 um with the edge. Its
placement joins the scan chains again in the base's order.

Runs
----

Each run of the shrunk tile went with a run of the base tile on the same scripts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - shrunk 1 (base tile 17)
     - first layout, hold margin of 2 ps on routed wires
     - 5 router markers left at the queue-depth copies of ``u_part3`` (x 530 um, y 27 um), which the
       final marker repair did not clear; extraction refused the layout (RCX-0577)
   * - shrunk 2 (base tile 18)
     - hold margin of 5 ps, and a last marker repair after the repair on routed wires
     - routed with no marker, flow setup +31.4 ps and hold +5.1 ps; sign-off hold at FF -3.4 ps on 57
       input-port endpoints
   * - shrunk 3
     - a further hold stage in a session of the fast corner alone
     - that session read the worst path at +13.0 ps and added one cell; taken out again
   * - shrunk 4 (base tile 19)
     - hold margin of 10 ps on routed wires
     - flow setup +31.5 ps and hold +10.1 ps; sign-off slack passes, setup +31.7 ps and hold +0.07 ps
       at FF (base tile 19: +36.5 ps and +7.1 ps)

The pin comparison and the north pin map passed on shrunk run 2 and the base tile of run 18:

.. code-block:: text

   PASS  build/rtr_tile_shrink/6_final.def: 0 south, east and west pins moved or changed []
   PASS  build/rtr_tile_shrink/6_final.def: 0 pins added []
   PASS  build/rtr_tile_shrink/6_final.def: 0 north pins out of order []
   NORTH PIN MAP PASS: 392 north pins in the same order, written to doc/north_pins.rst

Hold at the ports
-----------------

Sign-off's worst hold path in shrunk run 2 runs from ``desc3_data[56]`` to ``u_south3.spare_data[56]``,
whose clock comes through the port registers' clock gate:

.. code-block:: text

   0.2550 ^ u_qd_copy0.depth_out[42]$_DFF_P_/CLK     reference register of the input budget
   0.3006 v u_south3.spare_data[56]$_DFF_P_/D         data arrival
   0.2931 ^ u_south3.spare_data[56]$_DFF_P_/CLK       capture clock, behind u_south3.u_spare_gate
  -0.0034   slack (VIOLATED)

The router's timer, on the same database at FF alone, picks ``u_time_base.count_core[16]`` as the
register of mean arrival (262.0 ps) and sees the capture clock at 283.7 ps, so it reads +13.0 ps. With
both corners loaded it read +5.1 ps. Its clock arrivals at FF are neither sign-off's nor those of its own
two-corner session, and the cause of the difference was not found in the time. The hold stage of shrunk
run 3 therefore repaired nothing that mattered. Run 4 raises the routed hold margin of the session with
both corners to 10 ps, which covers the 8.5 ps seen between that session and sign-off.

The margin costs hold cells. The base tile of run 19 holds 3,065 hold cells (1,572 at scan inputs, 1,269
from input ports), against 1,849 in run 18 at 5 ps and 3,039 before this work, so the tile's count is not
reduced, and the shrunk tile's hold at FF is met with 0.07 ps to spare.

Not checked: whether the 10 ps margin also covers the ports of a later layout. A repair that reads
sign-off's own parasitics and clock arrivals would close the gap at its cause.

Later, on tile run 20, the probe of ``extraction_probe.rst`` put the gap at that layout (3.2 ps) in the
two extractions' capacitance.
