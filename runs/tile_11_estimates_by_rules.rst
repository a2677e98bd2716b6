Tile run 11: estimates by the extraction rules, memory clock buffers, setup in hand
==================================================================================

Run 09's database and tile sign-off 01 left three misses in the layout: clock slew at three
pins, setup at the configuration inputs and the spread of the port registers. Run 11 is the
netlist of run 09 with the partition's views of run 09, through ``make final-tile`` with the
changes below. Figures rest on the partition's abstract and the master table's typical-only
view, and are estimates.

Clock slew
----------

The three pins over 60 ps at the typical corner sat on one leaf net of 20 ``u_qd_east``
flops, and the same leaf drove ``u_congestion.u_ram_high``'s clock pin 45 um away:

.. code-block:: text

   Net clknet_leaf_25__07653_  Pin capacitance: 31.40-33.96  Wire capacitance: 10.28
    u_congestion.u_ram_high.u_macro/clk input (fakeram7_256x32) 25.00 (575, 76)

The clock-tree stage takes the memories off before the tree and hangs each on a register's
leaf afterwards, so their 25 fF came on top of a leaf sized for 20 flops. That leaf is also
behind ``u_qd_east``'s clock gate, which the gate-level record of sign-off 01 found. Each
memory now gets a clock buffer of its own beside its clock pin, a copy of the nearest leaf
buffer of the free-running tree that shares that buffer's input net, so the memory sits at the
registers' depth and no register leaf carries it. The tree is also built with a sink slew
limit of 50 ps at the slow corner.

Port registers and the wire estimate
------------------------------------

Comparing each port register's clock arrival at the tree stage and on the final extraction of
run 09 showed the drift by branch: every leaf behind ``u_south2``'s gate arrived 28 ps later
than estimated, and those behind two other gates 20 ps earlier. The estimate priced clock wires
by one M5 value and the trunks by their layers, while the routed trunks differ. With the
kit's extraction rules read for the estimates, the same databases foretold the final
arrivals far better:

.. list-table::
   :header-rows: 1

   * - Estimate of run 09's databases
     - Final minus estimate, std. dev. (ps)
     - Range (ps)
   * - tree stage, wire values
     - 13.0
     - -22.1 to +30.2
   * - global route, wire values
     - 13.2
     - -25.4 to +23.9
   * - tree stage, extraction rules
     - 6.8
     - -8.3 to +15.6
   * - global route, extraction rules
     - 2.5
     - -4.5 to +6.4

So every stage now estimates by the rules. The tree is then balanced on the delays that the
routes will have, and the spread read at global route is the one to judge.

Setup at the configuration inputs
---------------------------------

Sign-off's worst path ran from ``cfg_data[62]`` through 145 ps of port and hold buffers
(``HB3xp67``, two ``BUFx2``) and five gates to ``u_config.outstanding``. Hold repair at the
tree stage had turned the plain port buffer into a hold cell and added two more, on the branch
that the setup path shares with short hold paths. The flow read +2.7 ps and sign-off -14.1 ps:
the register that stands for the mean clock arrival is chosen over both corners in the flow's
one session, and sign-off's, chosen per corner, arrives 17.6 ps later at the slow corner
(``u_south1.head_data[25]`` at 481.9 ps against ``u_north0.g_entry[1].data[72]`` at 464.2 ps),
which shortens every input budget by as much. Setup and hold repair now keep 20 ps of setup in
hand, so hold repair pads the branches that need it, and the repair spends more area per
step of period in the tile's mostly free rows. At the global route of a first trial with
these changes the path read +53.9 ps, with a single ``HB1xp67`` port buffer and one repeater.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09 setup / hold (ps)
     - Run 11 setup / hold (ps)
     - Run 09 port registers (ps)
     - Run 11 port registers (ps)
   * - clock tree
     - +9.4 / +6.7
     - +22.4 / +5.4
     - -17.1 to +17.2
     - -20.6 to +14.1
   * - global route
     - -67.3 / +6.4
     - +23.7 / +5.4
     - -37.0 to +49.4
     - -20.2 to +8.5
   * - final, SPEF per corner
     - +2.3 / +8.1
     - +32.2 / +3.3
     - -32.0 to +27.7
     - -21.1 to +8.7

The global route of run 11 left 52 gcell edges one track over the adjusted capacity, all with
free tracks, and detailed routing left no marker. Repair on extracted wires undid all three of
its rounds (each lost setup while mending slew aims of its own), so the final database is the
one that the router left. Cells without fill and taps: 29,609 (run 09: 31,709), of which 9,168
buffers and 4,073 hold buffers.

Sign-off (``--only slack,clocks,electrical,routing``) on run 11:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row rtr_tile:slack:setup/func/SS: remove the row
         fail hold/shift/SS: -0.19581 ns, u_time_base.gray[22]$_DFF_P_/QN to u_time_base.g_gray_sync[22].u_sync.stage1$_DFF_P_/D
   PASS  routing      6 of 6 items passed

Setup now passes in every mode and corner. The shift-mode hold miss at the time-base
synchronizers remains and is taken up in run 12. The clocks check was stopped unfinished,
because the partition's views changed under it, so run 11's clock slew is not confirmed by
sign-off.
