Clarion-RTR design review
=========================

The plan was reviewed by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could
show. Each finding below was checked against the plan and the kit, and the plan
was then changed as the table states. Rows C1 to C4 are cases found afterwards
by reading the plan, and C5 by the tile's first gate-level sign-off run. They
were handled in the same way.

Testbench runs are named by their ``+test=`` argument. Layout runs are named
by what they check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - D6 of one flowlet reads its row six cycles after D0, at the edge where
       D0's write lands, and gets X. Stages 4 to 8 forward only five
       predecessors, so D0's entry reaches no compare.
     - serious
     - Stage 4 also takes the write at the SRAM's port at its read edge. The
       window is six write-backs, seven with a registered encoder.
     - ``forward``, with one index at every spacing from 1 to 8 cycles, and 5, 6
       and 7 flows in round-robin
   * - R2
     - Traffic to a hot group reads its replica row in the cycle in which a
       notification writes it. The congestion byte, the score and the port
       become X, and the X is stored in the flowlet entry.
     - serious
     - The ring node compares the rows and merges the written byte into the
       stage-4 replica word.
     - ``replica``, with one group read every cycle while updates to it
       arrive every cycle
   * - R3
     - A forwarded entry replaced the read data but kept the read's check
       bits, so the check flagged a false error or flipped a good bit.
     - serious
     - Only the SRAM word is checked. A forwarded entry skips the check, and an
       uncorrectable read with no forward counts as invalid and is rewritten
       clean.
     - ``ecc``, with spacings 2 to 5 while the stamp changes, single and double
       errors injected in each field
   * - R4
     - Two flows on one index alternate. With the tag in the keep rule each
       packet finds the other's tag, takes a new path and can overtake its
       predecessor.
     - serious
     - The keep rule uses only the valid bit and the gap. A tag mismatch sets
       the collision flag and its counter.
     - ``collide``, in which two interleaved flows keep one path while both
       are active
   * - R5
     - The two-entry north skid closes a four-cycle loop with three entries,
       so ready held high gives 0.75 decisions a cycle, and a fall of ready can
       drop a decision.
     - serious
     - At least four entries beyond the output register, from a cycle model of
       the loop.
     - ``workload`` at 1.0 decisions a cycle, and ``backpressure`` with ready
       low for 1, 2, 3 and 10 cycles and at random
   * - R6
     - The registered ``descN_ready`` stays high for one cycle after the
       partition stops, so a second descriptor reaches a single south register
       that still holds the first.
     - serious
     - A two-entry skid at each south port. The ring node lowers the
       partition's ready for exactly one cycle for a route-write bubble.
     - ``backpressure`` until the output FIFO is full, and ``route`` with
       route writes under full traffic, every descriptor counted
   * - R7
     - A table reload sends a route write every two cycles while each waits up
       to 16 cycles for a bubble on a ring that cannot stall. Words A and B of
       one entry landed in different bubbles and mixed two routes.
     - serious
     - Both words are written in one bubble, made at once. One route write is
       outstanding per partition, with a done flit, and ``cfg_ready`` stays
       low meanwhile.
     - ``route``, with a full reload under full load on all four ports
   * - R8
     - Notification N1 reads the single-port master table at t+1 and writes at
       t+2, where N2 to another row reads. One access is lost, and the master
       and the replicas disagree.
     - serious
     - Each macro takes at most one notification every two cycles, enforced
       by ``ntf_ready``, and the interface specification states the rate.
     - ``notify``, with back-to-back notifications to different rows of one
       macro and to one word
   * - R9
     - After ``tbase_rst_n`` the count restarts near 0. A flowlet last seen at
       0x5678 reads a gap of 43,416 ticks 50 ns later and takes a new path
       with packets in flight.
     - serious
     - ``time_now`` holds for at least 12 cycles after the synchronized reset
       and then counts on from its last value, so a time-base reset never
       moves it backwards. The minimum ``tbase_rst_n`` is four ``tbase_clk``
       periods.
     - ``tbase``, with a gap that spans a time-base reset, and an access in the
       first cycle after the hold
   * - R10
     - The 16-bit stamp wraps. A flowlet idle for 2^16 + 312 ticks reads a gap
       of 312 and keeps its path.
     - minor
     - None in logic, because keeping a path never reorders packets. The stamp
       position is a register, and the specification states the modular gap.
     - ``wrap``, with a gap of 2^16 + 10 ticks
   * - R11
     - With shift 3, a steady sample of 100 settles at 93 from 0, and a sample
       of 7 never moves the average.
     - minor
     - The shifted difference is rounded away from zero, so any nonzero
       difference moves the average.
     - ``notify``, with the update against the reference model over a sweep of
       samples
   * - R12
     - The queue-depth hop over the monitor cannot use M7, which runs
       north-south. M6 over the 20 um keep-out gives 312 tracks for 513 wires.
     - minor
     - An M6 band of about 40 um at the keep-out's x, over the spine and the
       partitions' south edge, with the M6 straps thinned. The ring and
       ``time_now`` pass beside the keep-out on M4.
     - top global route, congestion at the keep-out
   * - R13
     - The kit's port-register skew bar reads as 5% or as 30 ps, and the plan
       had taken 50 ps.
     - minor
     - The tree holds the port registers within 30 ps of their mean arrival.
     - top clock tree, port-register skew, and the sign-off clock check
   * - R14
     - For a 6.4 ns time-base reset, a hold of four cycles ended before the
       Gray register's many-bit change had passed the synchronizer.
     - minor
     - Merged into R9, with a minimum reset length and a hold of at least 12
       cycles.
     - ``tbase``, with the reset at its minimum length in each phase of
       ``tbase_clk``, and ``reset``
   * - C1
     - Two flows share a flowlet index but go to different groups. The keep
       took the stored port, so the second flow was sent towards the first
       one's group.
     - serious
     - The entry stores the slot, and a kept flow takes the port and group from
       its own route entry at that slot.
     - ``collide``
   * - C2
     - Stamps are truncated, so a true gap shorter than the threshold can read
       as equal to it, and the packet took a new path.
     - minor
     - Keep when the stamp gap is at most the threshold. The specification
       states the one-unit tolerance, and the threshold is programmed at least
       one unit above the worst path skew.
     - ``wrap``
   * - C3
     - The top's static-drop check might leave out the current of the four
       partitions and read too low.
     - serious if confirmed
     - Confirmed for the sign-off command's load model, not for the grid. The
       command draws each partition's power at one row and reads 3.63%
       against the top's 1%. Our own check spreads it over the partition's
       strap crossings and reads 0.71% and 0.67% (release 1.0).
     - top sign-off ir, and ``make ir-partitions``
   * - C4
     - Candidate rotation could land on invalid slots only, score none and
       report no route while valid paths existed.
     - serious
     - Rotation looks only at valid slots.
     - ``candidates``
   * - C5
     - The clock-tree stage hung each master-table macro on the leaf net of
       its nearest register, and that leaf stood behind a clock gate, so the
       macro was clocked only while the gate was enabled and congestion reads
       returned the idle-cycle word.
     - serious
     - The macros take a leaf of the free-running ``clk`` tree only, each with
       a buffer of its own.
     - gate-level simulation of the tile's final netlist in sign-off

Status
------

At commit 352c9a0 every testbench run in the table passes on the RTL in the
four-state simulator, with seed 1.

The layout rows rest on the tile's layout runs and on sign-off 05, the run of
release 1.0:

- R12. In tile runs 05 and 06, 517 nets took the M6 band over the keep-out and
  180 passed beside it. Global routing left 0 and then 9 gcell edges over
  their adjusted capacity within 40 um of the keep-out, each with free tracks,
  and the detailed route of run 06 closed with no marker. In the final layout
  of run 07, 365 signal nets cross the keep-out, all on M6 and M7 and none
  below M6.
- R13. In sign-off 05, the ``make signoff`` of release 1.0 from a clean
  checkout at 292d4ed (record "Sign-off 05"), the sign-off clock
  check passes at every level, with port-register skew of 16.0 ps in the base
  tile and 15.4 ps in the shrunk tile. The flat run of the base holds the
  4,110 port registers within 12.3 ps of their mean at SS and 15.9 ps at FF,
  and the partitions' registers arrive on a mean within 17.4 ps of the port
  registers' (shrunk: 12.7, 15.5 and 12.8 ps).
- C3. The same run gives the top's static drop with the partitions' load
  from the sign-off command: 3.63% on VDD and 2.86% on VSS in the base tile,
  4.25% and 4.01% in the shrunk tile, against 1%. The check draws each
  partition's current into its straps along one row at its centre. The own
  check ``make ir-partitions`` spreads each partition's power over its strap
  crossings and reads 0.71% and 0.67% (base) and 0.53% and 0.50% (shrunk),
  with partition plus tile at most 0.83% of 3%. It failed a copy with one M6
  strap left over a partition at 3.5% and 4.0%, in a run made before two
  small changes to the script, which were not run on that copy again
  (record "Static drop with the partitions' load"). The sign-off rows stay open as a fault
  of the command's load model, with this check standing in.
- C5. The same run passes gate-level simulation of both tiles' final
  netlists (24 of 24 items each), where the tile's sign-off 01 had failed it.

ECO 1
-----

The plan's section ECO 1, SRAM clock gating, had two reviews, each from the
requirements and the plan alone. The first gave E1 to E3 and the second E4 to
E17, and E4 and E13 repeat E1 and E3 in more detail. Records are named by
their titles in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An ``ICGx1`` in the SRAM buffer's place gives about 190 ps and a
       371 ps slew at SS into the clock pins, over the views' 227 ps, moves
       the SRAM clock about 141 ps late, and fails hold at FF on the
       replica's write data.
     - serious
     - One gate a pin in the buffer's place, sized so that the SRAM clock
       stays within 10 ps of release 1.0 at SS and FF: ``ICGx5`` SLVT in the
       partition, ``ICGx3`` LVT at the top. The shrunk partition's upper
       bank row misses by up to 2.8 ps at FF (listed).
     - ``make sram-clocks-part-eco1`` and the tile's twin (records "ECO 1 on
       the partition" and "ECO 1 on the tile"), sign-off clock slew and hold
       of the four ECO configurations
   * - E2
     - A replica's write gate on the ring's update enable stays shut during
       the 256-cycle clear, so the cleared words are never written and a
       descriptor to a group not yet notified reads X.
     - serious
     - Each gate's enable is the signal on its port's enable pin, clear
       included (``replica_store``, ``bank_write``).
     - ``reset``, which sends descriptors to groups not notified since a
       mid-traffic clear; the fault of the partition's ECO configuration,
       which plants that gate and sees ``reset`` fail
   * - E3
     - The frozen placement check counts the buffers that the gates
       replace.
     - minor
     - The ten register-file buffers of each partition and the master
       table's two are listed under ``except`` with the reason, and every
       release cell is held locked around detailed placement.
     - frozen check of each ECO configuration
   * - E4
     - The plan named no gate cell, and its only clock-gate cell breaks the
       arrival and enable figures.
     - serious
     - The plan names the cells, gives the enable budget from them, and the
       ECO sets the gates dont-touch during repair.
     - as E1; enable slack by class in "ECO 1 on the partition"
   * - E5
     - Repair on release 1.0's extraction has no valid parasitics for the
       nets that the ECO changes, which are the nets the layout's timer
       read about 150 ps pessimistic.
     - serious
     - The cause of the gap was found (the router's sign-off aim) and is
       turned off in the ECO. After the incremental route, repair reads
       sign-off's extraction for every untouched net and the layout's for
       the rerouted ones, and sign-off then judges a fresh extraction.
     - "Timer correlation" (100 worst endpoints within 1.7 ps on average);
       whole sign-off runs of the ECO configurations
   * - E6
     - The duty comes from a run with descriptors in about 42% of cycles, and
       the rule is applied on two bases.
     - serious
     - The rule is judged on the workload run, which the power goals read,
       and the sustained window is given beside it. The route tables stay
       ungated (100% at full load). The busier replica read is high in 52 to
       81% of sustained cycles and stays gated, since a gate never costs more
       than its own power.
     - "ECO 1: SRAM enable duty on the workload run"
   * - E7
     - Equivalence ties the netlists only to the patched RTL, so a wrong
       enable in the patch would pass.
     - minor
     - The ECO stage checks that each gate's enable is the net on its macro's
       enable pin. The patched RTL runs in lockstep with release 1.0's.
     - "ECO 1: lockstep with release 1.0" (12 runs, every output port in
       every cycle the same; the E2 fault differs in 11)
   * - E8
     - Arrival within 10 ps can undo hold repair at the SRAM inputs, and the
       gates' clock pins move register leaves on the same net.
     - minor
     - Hold is judged again by sign-off at FF and TT on both revisions, with
       a 7 ps margin kept by the ECO's repair, and by the flat check at the
       tile.
     - sign-off hold of the ECO partitions and tiles, ``make
       flat-timing-eco1``
   * - E9
     - The enable budget covers one path, one revision and one timer.
     - minor
     - Setup and hold at every gate's enable and test input, by class, at
       both revisions.
     - "ECO 1 on the partition"
   * - E10
     - ``scan_en`` reaches the gates' test inputs at their earlier clock.
     - minor
     - The test inputs join the nearest leaf of the ``scan_en`` tree and are
       timed in shift mode.
     - sign-off shift mode of the ECO configurations, ``make
       scan-shift-eco1``
   * - E11
     - A gate whose enable is unknown during reset gives an unknown SRAM
       clock.
     - minor
     - The ECO netlists run from a four-state start, and no control output
       may be unknown after reset.
     - ``make four-state-eco1``; gate-level simulation in sign-off; the SRAM
       clock checker
   * - E12
     - Gating can weaken the checks that guard the forwarding hazard.
     - minor
     - The testbench's forwarding and collision runs pass on the ECO netlists,
       and the clock checker asserts an edge in exactly the enabled cycles.
     - ``forward``, ``collide`` in sign-off's gate-level simulation; "ECO 1:
       SRAM clock checks"
   * - E13
     - The frozen rules do not allow for added gates, repair cells and fill,
       nor give the sites each gate needs.
     - minor
     - Added cells do not count against placement. Fillers are removed
       before the gates are legalized and put back after.
     - frozen and placement checks of each ECO configuration
   * - E14
     - The ECO runs on a rebuilt database, and its power goals had no named
       check.
     - minor
     - Release 1.0 rebuilds byte for byte (sign-off 05), and the power goals
       are goals of the ECO configurations.
     - goals of the four ECO sign-off runs
   * - E15
     - The power run must be seen to read the gated activity.
     - minor
     - The patched RTL gives each gated pin an edge only in its enabled
       cycles, and the views' SRAM power falls in proportion.
     - ``make eco1-duty-patched``; per-macro power in "ECO 1 on the
       partition"
   * - E16
     - Gating the master table goes against the rule that it is never
       behind a clock gate.
     - note
     - The plan states that each SRAM hangs behind its own gate only, never
       behind a register group's gate. Port-register skew is judged again.
     - sign-off clocks of the ECO tiles
   * - E17
     - The saving rests on placeholder SRAM views, and the drop must be run
       again.
     - note
     - The figures are marked as estimates, and the drop is judged on the
       ECO layouts.
     - sign-off ir of the ECO configurations, ``make ir-partitions-eco1``

Recovery (release 1.2)
----------------------

The plan's section Recovery: a layout timed as sign-off times it had one
review, from the requirements, the plan and the timer correlation record. Its
rows are C1 to C5. Records are named by their titles in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A fresh layout may move or shrink the SRAM clock gates, so that the
       SRAM clock pins see a weak gate's slew and a late arrival.
     - serious in part
     - The gates are the patch's ``ICGx8DC``. The clock tree stage places
       each beside its SRAM's clock pin before the tree is built, and hangs
       each SRAM's gates on a copy of the tree driver from which release
       1.0's SRAM buffer hung; the register file gates are barred from
       resizing (every ``ICG*`` is dont-use), which the final netlists show
       (20 ``ICGx8DC`` a partition, 2 in the tile).
     - ``make sram-clocks-rec`` (slew and offset from the mean register
       clock at SS and FF against release 1.0's), sign-off clock slew of the
       four recovery configurations; records "Release 1.2 layouts",
       "Sign-off 07" and "Sign-off 08" (offsets a listed miss, slews within
       the limit)
   * - C2
     - With the old pessimism gone, hold at FF rests on the flow's
       extraction, which can read an endpoint better than sign-off.
     - serious
     - The band judges optimism only (no endpoint of the 100 worst more
       than 3 ps better in the flow). The last repair of each level is
       timed on the sign-off command's extraction of the routed layout, the
       partition keeps 6 ps of hold beyond the uncertainty at FF, and the
       tile keeps 2 ps at its last repair, which takes the misses that its
       extraction probe found.
     - ``make correlation-rec`` on the four final layouts (no hold end over
       the band; seven tile setup ends with over 100 ps of slack are in
       release 1.2 and five with over 60 ps in release 1.3, a listed miss),
       ``make flat-timing-rec``; records "Sign-off 07" and "Sign-off 08"
   * - C3
     - The aim setting has no home that keeps the earlier releases
       rebuildable.
     - serious
     - A second timing hook (``tools/hooks/rec_timing.tcl``) chosen by
       ``PART_TIMING_HOOK``, whose default is release 1.0's hook.
     - release 1.0's and 1.1's final DEFs and netlists rebuilt and compared
       with sign-off 06's; record "Release 1.2: releases 1.0 and 1.1
       rebuilt"
   * - C4
     - A ``make signoff`` of twelve configurations does not fit in a
       session.
     - serious
     - ``make signoff`` signs off the newest release, whose four levels
       build from the RTL and the patch alone; ``RELEASE=1.1`` and
       ``RELEASE=1.0`` select the earlier ones. The plan says which stepping
       takes each revision.
     - the clean run of release 1.2 in 169 minutes; record "Sign-off 07";
       release 1.3's runs, record "Sign-off 08"
   * - C5
     - Nothing holds release 1.2's pins to the released ones.
     - serious
     - Committed pin-and-outline DEFs of release 1.1's layouts
       (``flow/released/``, written by ``flow/common/pin_outline_def.py``)
       give the flow its pins and are the starts of each recovery
       configuration's ``[frozen]`` table: ports, pins, pin order, outline
       and the macros' places.
     - frozen check of each recovery configuration, seen failing on a copy
       of the base partition's DEF with ``dec_valid`` moved 0.43 um (one pin
       and three places in the order); record "Release 1.2 layouts"; passed
       in all four runs of sign-offs 07 and 08
