Runs 10 and 11: the partition to GDS and views
===============================================

Run 10 took the netlist of run 08 (12,800 cells) through the whole flow into ``build/rtr_part``, with the
floorplan of run 08. Sign-off's placement, macros, grid, routing, parasitics and slack checks passed on it
(setup +93.6 ps at SS, hold +12.6 ps at FF, by its own extraction), and two faults came up:

.. code-block:: text

   fail port_buffers: 490 ports meet logic with no buffer or pad between: desc_valid, qd_depth[0], ...
   fail slew/func/TT: 87.31 ps (at most 60), u_path_select.route_b6[30]$_DFF_P_/CLK; 6 of 3551 pins over

- The flow buffered no port. Placement now puts a buffer on every port after the scan stitch, so that the
  scan ports get theirs too, and the repairs are told to keep them.
- The six pins over the slew limit hang on one leaf net, whose buffer stands west of the replica macro
  while some of its registers sit in the east corridor. Its routed wire went round the macro through the
  2.16 um gap between the replica and route pairs. The tree is now built with clusters of at most 20 um
  and a slew aim of 45 ps at SS; on the same placement the worst clock pin came to 55 ps.

Run 11 is the same flow on the netlist that synthesis gives for the RTL of now (12,836 cells, 3,567 flops),
with both fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - WNS at SS after global placement (ps)
     - +28.4
     - -165.8 (``scan_out[3]`` alone, see below)
   * - WNS / TNS at SS, final (ps)
     - +6.6 / 0
     - +4.8 / 0
   * - hold WNS at FF, final (ps)
     - +6.8
     - +7.2
   * - gcell edges over adjusted capacity
     - 84
     - 120
   * - router violations, and check_drc on the final database
     - 0, 0
     - 0, 0
   * - cells (macros included, taps and fill left out)
     - 20,188
     - 21,557
   * - of which hold buffers
     - 3,648
     - 3,902
   * - SLVT share of the cells
     - 9.9%
     - 9.4%
   * - cells, taps and macros over the core
     - 52%
     - 52.5% (7,265 of 13,829 um2)

The figures are the flow's, which aims at sign-off and reads setup some 80 to 90 ps worse than sign-off
does. On run 11 sign-off's placement, macros, grid, routing, parasitics, slack, clocks and electrical
checks all pass (8 groups; setup +85.5 ps at SS, hold +12.6 ps at FF; die 14,342 um2, core 13,829 um2).

Key paths
---------

The flowlet forward loop of stage 8 has a quarter of the period to spare, because the stamp gaps are
taken a stage early and only the choice of the entry is left to stage 8:

.. code-block:: text

   u_flowlet_pipe.ahead7$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)        74.3   304.7
   _16115_/Y (AO32x2_ASAP7_75t_SL) ... _16136_/Y (AOI21x1)               639.3
   u_flowlet_pipe.write_entry[56]$_DFF_P_/D                              889.9
   264.6   slack (MET)

The queue-depth pull of stage 5 is the tightest: 200 ps outside, the port buffer, the 128-way multiplexer
and the adder of the congestion byte.

.. code-block:: text

   qd_depth[132] (in)                                     441.9
   input2468/Y (HB1xp67_ASAP7_75t_L)                71.7   513.6
   _20592_/Y (AO332x1) ... _20618_/Y (AO331x1)             868.7
   u_path_select.load5[19]$_DFF_P_/D                       1147.8
   9.2   slack (MET)

Neither misses, so nothing went to the RTL's author.

Open
----

- After global placement the chain end of chain 3, in the north band, drives ``scan_out[3]`` at the
  south-west corner through a weak cell and reads -166 ps in the functional timing. Design repair mends
  it (-29 ps after legalization, met after the tree); the chains still end far from their ports.
- Hold repair adds about one buffer a flop (3,902), a third of them on scan inputs and most of the rest on
  the input ports and the SRAM inputs, which the minimum input delay of 0 and the SRAMs' 50 ps of hold ask
  for.
- Sign-off's DRC and LVS pass on the GDS of run 11 (the DRC deck on 36 of 156 windows; LVS traces metal
  and vias to the cells' pins, since the kit has no deck). Power and static IR drop pass
  too: 103.7 mW on the workload (96.8 mW of it the SRAMs' stated share), and a drop of 0.68% on VDD and
  0.63% on VSS against the limit of 2%.
