Own checks on the sign-off layouts
==================================

We ran ``make signoff-checks THREADS=2`` and each of its targets on the layout
of a clean checkout at commit 88e2855, with both levels routed and the
sign-off parasitics of both levels in place. This was the first run of the
checks on a complete routed tile. The scripts were those committed on main at
4d2dda5, and the whole set took 2 min 23 s. The shrunk revision was not built.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Check
     - Read
   * - floorplan and scan targets
     - ``6_final.def`` of each level, with the flow's settings
   * - flat timing
     - the final netlists of both levels from the sign-off runs, the tile's
       SPEF and the partition's SPEF under each of ``u_part0`` to ``u_part3``,
       the tile's mode constraints, modes ``func`` and ``shift`` at SS and FF
   * - scan shift
     - the final netlist of the partition alone (4 chains), then the tile's
       with the partition's in its four instances (16 chains)
   * - four-state reset
     - the same netlists as the scan shift
   * - SLVT share
     - ``6_final.def`` of each level
   * - pin revisions
     - ``6_final.def`` of each level and of its shrunk revision

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - utilization, partition
     - 50% within 2 points
     - **miss**: 52.5% of 13,829 um2
   * - channels
     - at most 12 um
     - pass: 10.37 um between each pair of partitions
   * - rest of the floorplan and scan targets
     - see "Floorplan and scan check of the partition"
     - pass at both levels: 4 chains of 891 to 892 flops in the partition,
       16 chains holding all 6,852 top flops
   * - flat timing, parasitics
     - every loaded driver annotated
     - pass in all four sessions
   * - flat setup
     - not negative
     - pass: 2.7 ps (func, SS), 201.2 ps (func, FF), 869.3 ps and 935.3 ps
       in shift
   * - flat hold
     - not negative
     - **miss** in shift: -168.1 ps at SS and -118.0 ps at FF; func passes
       with 30.4 ps at SS and 7.5 ps at FF
   * - port registers (design review finding R13)
     - within 30 ps of their mean arrival
     - **miss** at SS: 4,110 registers within 33.5 ps of 445.3 ps; FF
       passes with 18.1 ps
   * - partitions against the top
     - each partition's mean arrival within 30 ps of the top's mean
     - pass: 422.5 to 443.7 ps against 449.2 ps at SS, 256.9 to 274.6 ps
       against 271.4 ps at FF
   * - insertion delay
     - figure only
     - top mean 449.2 ps, latest register 480.1 ps at SS (271.4 and 299.0 ps
       at FF)
   * - scan shift
     - every chain whole, every rising-edge flop on a chain
     - pass: 3,567 of 3,567 flops in the partition, 21,120 of 21,120 in the
       tile (6,852 of the top and 4 x 3,567), no bit wrong
   * - four-state reset
     - control outputs known after reset
     - pass at both levels for 400 cycles
   * - SLVT share
     - at most 35% of cells
     - pass: 9.4% of 21,545 cells in the partition, 7.4% of 31,709 in the
       top
   * - pin revisions
     - south, east and west pins identical, north order kept
     - **fail**: both shrunk DEFs are missing

Lines from the flat run at SS::

   FAIL  clock/ports/func/SS: 4110 port registers within 33.5 ps of their mean arrival 445.3 ps, at most 30 (earliest u_north0.read_pointer[1]$_DFFE_PP_ 419.0 ps, latest u_south3.head_valid$_DFF_P_ 478.8 ps)
   u_time_base.g_gray_sync[14].u_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  503.33  335.26 -168.07 (VIOLATED)

Cell counts are judged by the sign-off goals (``placed_cells``), not by a
script of ours. The counts above, without fill, decap and taps, are over the
plan's 20,000 a partition and 12,000 in the top.

Misses
------

The port registers are the first registers reached from the tile's data
inputs and the last ones before its data outputs, 4,110 in all. The south
registers of ``u_south3`` arrive latest and the north buffers of ``u_north0``
earliest. The tile's own sign-off timing at SS gives the same spread for these
registers (33.4 ps). At 88e2855 the route hook no longer evens out the routed
tree.

The shift-mode hold misses are the time-base Gray synchronizers that the
tile's sign-off run lists too. The utilization miss is the one of the
partition's sign-off goals.

What changed in the checks
--------------------------

The first pass, with the scripts as they stood, showed faults of the checks
themselves.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - time for the whole set
     - 14 min 19 s, the flat sessions in the standalone timer
     - 2 min 23 s, the flat sessions in the layout tool
   * - flat hold in shift at SS
     - -167.7 ps, as in the tile's sign-off run
     - -168.1 ps in the layout tool's timer
   * - parasitics read
     - not checked
     - every loaded driver annotated; 1,467 drivers without parasitics are
       all unused outputs, such as a full adder's carry
   * - derate on the partitions' memories
     - 5%, since the tile's constraints derate only the master table
     - 10%, as in the partition's own constraints
   * - clock arrival
     - late arrival: ``u_part3`` 30.4 ps from the top's mean at SS, a miss
     - midway between early and late, as the sign-off command takes it:
       26.7 ps, a pass
   * - port registers (R13)
     - not checked
     - 33.5 ps at SS, a miss
   * - utilization of the final layout
     - 5-point window, 52.5% passed
     - 2-point window of the sign-off goal, 52.5% fails
   * - a failing partition check
     - stopped make before the tile's
     - the tile's is run too

A late arrival carries the 5% late derate and the rest of the timer's early
and late split, which the sign-off command leaves out by taking the midpoint.
The partitions' means are now read the same way as the port registers.

Caveats
-------

- The tile's constraints place the port budgets against the register nearest
  the mean arrival of all registers the timer sees. In the flat run that is a
  partition register (``u_part1/u_flowlet_pipe.tag4[24]``, 465.0 ps), and in
  the tile's own run it is a top register at 449.1 ps. So the input path from
  ``cfg_data[62]`` to ``u_config.outstanding`` that fails by 14.1 ps in the
  tile's sign-off run shows 2.7 ps here. The ports are judged by the tile's
  sign-off run.
- The scan shift and four-state runs are zero-delay simulations. Shift-mode
  hold is judged by flat timing.
- Not run: the pin comparison between revisions, because the shrunk revision
  is not built, and the TT corner, which no own check reads.
