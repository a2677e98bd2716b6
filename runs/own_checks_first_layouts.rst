Own checks on the first layouts
===============================

We ran the checks of our own that need only the partition on its first final
layout (``build/rtr_part/6_final.def`` and ``6_final.v``), before the tile had
a layout. The tile's side of each, flat timing and the pin comparison between
revisions wait for the tile and the shrunk revision.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - scan shift, gate level
     - every flop on a chain, every bit through
     - pass: chains of 888, 888, 888 and 887 flops, all 3,551 flops, no bit
       wrong in about 1,140 a chain (1.4 s)
   * - four-state reset, gate level
     - ``desc_ready``, ``dec_valid`` and ``ring_out_valid`` known after reset
     - pass: known in all 400 cycles after a reset of four cycles (1.0 s)
   * - SLVT share
     - at most 35% of cells
     - pass: 9.9% of 20,176 (15,175 RVT, 3,011 LVT, 1,990 SLVT)
   * - floorplan and scan targets
     - see ``floorplan_check.rst``
     - pass

The cell count of 20,176 is over the plan's 20,000 and is listed in
``signoff/pending``. In the scan run three chains read out as themselves and
one inverted, since every scan flop's output is inverting and that chain has
an odd length.

Tile, placed
------------

Before the tile had a final layout we ran the two gate-level simulations on a
netlist written from its placed DEF (``3_place.def``), with the partition's
final netlist in each of the four instances.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: sixteen chains of 1,099 to 1,709 cycles, 21,056 rising-edge
       flops in all (6,852 of the top and 4 x 3,551), no bit wrong (4.3 s)
   * - four-state reset
     - pass: ``descN_ready``, ``decN_valid``, ``ntf_ready``, ``cfg_ready``
       and ``cfg_rsp_valid`` known in all 400 cycles after reset (2.3 s)

The time-base chain passes the lockup latch between the ``tbase_clk`` and
``clk`` flops in the shift run, which drives both clocks from one shift clock.

Tile, final
-----------

On the tile's first final DEF the floorplan check passes every target: the
partitions in R0 in one row with channels of 10.37 um, the monitor keep-out
with its placement blockage and M1 to M5 obstructions and no cell inside, and
sixteen chains holding all top flops (211 to 823 of them a chain). The SLVT
share is 8.6% of 34,022 cells in the top and 9.4% of 21,545 in the
partition. The top's 34,022 cells are far over the plan's 12,000 and are
listed in ``signoff/pending``. Flat timing has not run: it needs the tile's
extracted parasitics from its sign-off run.
