Timer correlation: the partition's SRAM inputs in the flow and in sign-off
==========================================================================

On release 1.0's partition the flow's final stage reads setup at SS on
``u_flowlet_pipe.u_table.g_bank[6].u_ram.u_macro/wdata_in[59]`` at +8.7 ps, and sign-off reads +169.1 ps on
the same database. The worst read enable (``g_bank[4]``, ``ren_in``) reads +12.3 ps against +152.2 ps. The
flow's path to the first endpoint carries three hold cells and three rebuffers.

``make correlation-part`` (``flow/correlation.mk``, ``flow/common/correlation.tcl``,
``flow/common/correlation.py`` and the hook ``tools/hooks/correlation_aim.tcl``) times ``6_final.odb`` in the
flow's place-and-route tool, once as the final stage does and then with one input at a time taken from the
sign-off run. Setup is read at SS and hold at FF, one session a case, and every case is set against sign-off's
own slacks (``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``). It writes into ``CORRELATION_DIR`` (here
``build/s6_corr``) and takes about 30 s on 4 threads.

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Case
     - Input swapped
     - ``wdata_in[59]``
     - ``ren_in``
   * - flow
     - none (the final stage's reading)
     - +8.7
     - +12.3
   * - spef
     - sign-off's ``parasitics/SS.spef``
     - +32.1
     - +30.8
   * - sdc
     - ``rtr_part.func.sdc``
     - +22.6
     - +19.5
   * - libs
     - sign-off's library list
     - +8.7
     - +12.3
   * - session
     - one corner, parasitics read before the constraints
     - +8.7
     - +12.3
   * - aim
     - the router's sign-off aim turned off
     - +157.1
     - +142.1
   * - eco
     - aim off, ``rtr_part.func.sdc``, sign-off's SPEF
     - +168.7
     - +151.7
   * - signoff
     - all of the above and sign-off's libraries
     - +168.7
     - +151.7
   * - sign-off's own run
     -
     - +169.1
     - +152.2

Cause
-----

The timing hook of the flow (``tools/hooks/part_timing.tcl``) turns on the router's own model of sign-off
for every stage. It adds to the libraries' tables and the SDC's derates a factor of 1.04 on late data (taken
because the SRAM view measures slews between other marks than the cells), a delay for switching neighbours
on every net, and a delay for stacked inputs that turn together. Our sign-off timer reads the tables alone, with
the same 5% OCV and the same SRAM derate, so these additions are pessimism that sign-off never sees. With the
aim off, 148 of the 160 ps close at ``wdata_in[59]``. Taken back one at a time, the coupling term gives 83 ps,
the 1.04 factor 35 ps and the stacked inputs 26 ps, which interact.

The same path (from ``write_entry[8]``, sign-off's startpoint) set point by point shows where the time goes:

.. code-block:: text

   point                                  flow delay  eco delay
   write_entry[8]$_DFF_P_/QN              121.2        98.2
   _14651_/Y                               46.7        32.8
   _14840_/SN                             127.4       113.6
   _14849_/Y                               72.0        49.3
   rebuffer5143/Y                          91.5        76.1
   launch clock at the register           108.6       107.5
   data arrival at the macro             1137.6      1002.9
   clock arrival at the macro            1228.7      1227.0
   clock uncertainty                      -30.0       -30.0
   clock reconvergence pessimism            7.6         7.6
   library setup time                     -50.0       -50.0
   slack                                   18.7       151.7

The clock tree, the SRAM clock buffer ``clkbuf_sram_*`` and the capture side agree within 1.7 ps, and the
uncertainty, reconvergence credit and the SRAM's 50 ps setup are equal. Every cell of the data path is 14 to
23 ps slower in the flow, at nearly the same slews, so the gap lies in the delay calculation and not in the
wires, the clock or the SRAM view. Sign-off's libraries are the kit's with the clock gates' ``when``
conditions removed, and change nothing here. Both SDC files carry the same derates, since the mode file
sources the flow's.

The last 12 ps come from the two other inputs. The flow's own extraction loads the nets more than sign-off's
(``extraction_probe.rst`` measured the same on the tile), worth 23 ps here with the aim on, and the flow's
SDC leaves ``scan_en`` free, which adds scan-mode switching to the neighbour model. With all four inputs of
sign-off, the tool reads sign-off's slack within 0.4 ps.

Hold at FF goes the same way, by the coupling term alone: ``wdata_in[59]`` reads +19.7 ps in the flow,
+114.8 ps with the aim off and +114.1 ps in sign-off.

The 100 worst endpoints
-----------------------

Each row gives the case's slack minus sign-off's, over the 100 worst endpoints of the flow's own reading (the
ones its repairs worked on). ``comparison.txt`` lists them one by one, and also the 100 worst of sign-off's
reading.

.. list-table::
   :header-rows: 1

   * - Check
     - Case
     - Mean gap (ps)
     - Median
     - Range
     - Within 5 ps
   * - setup at SS
     - flow, before
     - -156.1
     - -162.8
     - -265.0 to -94.5
     - 0
   * - setup at SS
     - aim off
     - -12.8
     - -11.7
     - -29.1 to -2.8
     - 4
   * - setup at SS
     - eco
     - -1.7
     - -0.6
     - -7.9 to +0.1
     - 89
   * - hold at FF
     - flow, before
     - -33.7
     - -39.5
     - -89.9 to -3.8
     - 4
   * - hold at FF
     - aim off
     - -2.8
     - +0.6
     - -29.8 to +3.3
     - 89
   * - hold at FF
     - eco
     - -2.0
     - -0.0
     - -15.1 to +0.1
     - 81

In the flow's reading 89 endpoints are within 50 ps of setup at SS, and in the ECO's reading none is (the
worst is +110.6 ps, at the descriptor clock gate's enable). At FF, 3,863 endpoints are within 20 ps of hold
in the flow's reading and 469 in the ECO's.

What it cost
------------

Every repair of release 1.0 worked to the pessimistic reading. The clock tree stage found 205 setup misses
(worst -195.2 ps), inserted 356 buffers, resized 13,296 cells (9,235 of them to a faster threshold) and
placed 1,115 hold buffers in its first round. The final partition holds 18,409 cells, among them 1,690
rebuffers, 1,603 hold cells (801 of them at SRAM inputs, ``part_17_hold_landed.rst``) and 3,307 SLVT cells
(18.0%).

To measure the cost, the same netlist went through the whole layout flow into ``build/s6_corr/plain`` with
the aim off in every stage. This ran on a copy of the timing hook changed in that one line, which is not part
of the project, and without a sign-off run. The flow's final stage then reads its own timing with the aim
off, the reading that the ``aim`` case found 12 ps under sign-off at SS.

.. list-table::
   :header-rows: 1

   * - Final partition
     - Release 1.0
     - Aim off
   * - placed cells
     - 18,409
     - 15,817
   * - hold cells
     - 1,603
     - 421
   * - rebuffers
     - 1,690
     - 743
   * - SLVT cells
     - 3,307 (18.0%)
     - 832 (5.3%)
   * - cell and macro area (um2)
     - 7,061
     - 6,865
   * - flow's setup WNS at SS (ps)
     - +8.7
     - +64.0
   * - flow's hold WNS at FF (ps)
     - +5.2
     - +5.3

The gap has cost release 1.0 about 1,180 hold cells, 950 rebuffers and 2,480 SLVT cells, and 196 um2.

Next layout and the ECO
-----------------------

Release 1.0's scripts stay as they are, so that it rebuilds byte for byte. The next layout would turn the
aim off in the timing hook (the tables alone, as in the ``aim`` case), keep the routed hold margin of
5 ps, and time its final stage on the mode SDC. The ECO stage times and repairs on sign-off's inputs of the
start database, as the ``eco`` case does:

- constraints ``constraints/rtr_part.func.sdc``, with the clock propagated;
- parasitics ``build/signoff/rtr_part/parasitics/SS.spef`` for setup and ``FF.spef`` for hold, read before
  the constraints and again after them, so that the port budgets count from the extracted tree;
- the router's sign-off aim off (``tools/hooks/correlation_aim.tcl`` with ``CORRELATION_AIM=off``);
- the flow's libraries, which time exactly as sign-off's.

Not checked
-----------

The shift mode and TT were not compared. The ``session`` case reads port holds at FF up to 16 ps lower than
the others, because the SDC places the port budgets at the mean clock arrival that it sees when it is read.
The SRAM endpoints do not depend on it.
