ECO 2: a FLOWLET write in traffic
=================================

A FLOWLET write that reached a partition while a descriptor was in stages 3 to 6 gave that descriptor
a stamp in the old resolution and a compare with the new threshold. The partition takes the stamp
with the register's resolution when the descriptor enters (``stamp2``, stage 2), but compared both
gaps (``gap_ok7``, ``gap_ok_ahead7``) with the register's threshold at the edge from stage 6 to stage
7, four edges later, and the register loads both fields at one edge. A flow whose idle gap was under
both thresholds could then take a new path, which can reorder it. On ``u_part3``, which the ring
reaches first, a descriptor accepted one cycle before the write's header already met the new
threshold.

The fix (``eco/eco2.patch``, applied after the ECO 1 patch) takes the threshold into the flowlet
pipeline at stage 3 beside the stamp and carries it to the compare, 16 flops a stage over four
stages. SCORE's three fields feed the scorer at one edge, three edges after entry, and INJECT's mask
is one field applied to one write-back as the interface specification's row for it gives, so
neither changed.

Test
----

``flowlet_write`` and ``score_write`` are added to a copy of the testbench by
``eco/eco2_test.patch`` (verification plan, ECO 2). Each runs k from -3 to +10 on all four
partitions, with W accepted at H+1+k for a header at edge H and its data flit at H+1, each case on a
fresh flowlet index and every transfer checked at its edge. The simulator's lines below are from
``make eco2-before`` (release 1.2's RTL, the RTL of the ECO 1 patch) and ``make eco2-bench`` (the RTL
with both patches). "mix" marks a case where W and R both took new paths, so W's stamp of one value met the other's
threshold.

.. code-block:: text

   release 1.2's RTL                                       k: -3 ... +10
   flowlet_write: partition 0, W from k -3 to 10: old old old old old old old mix mix mix mix new new new
   flowlet_write: partition 1, W from k -3 to 10: old old old old old mix mix mix mix new new new new new
   flowlet_write: partition 2, W from k -3 to 10: old old old mix mix mix mix new new new new new new new
   flowlet_write: partition 3, W from k -3 to 10: old mix mix mix mix new new new new new new new new new
   MISMATCH partition 3 k -2: W, accepted before the write's header, used the new FLOWLET
   BENCH FAIL

   with ECO 2
   flowlet_write: partition 0, W from k -3 to 10: old old old old old old old old old old old new new new
   flowlet_write: partition 1, W from k -3 to 10: old old old old old old old old old new new new new new
   flowlet_write: partition 2, W from k -3 to 10: old old old old old old old new new new new new new new
   flowlet_write: partition 3, W from k -3 to 10: old old old old old new new new new new new new new new
   score_write: SCORE 0000000000000101 to 0000000000000012, partition 3, W from k -3 to 10: old old new new ...
   BENCH PASS

.. list-table:: Cases missed by ``flowlet_write``
   :header-rows: 1

   * - RTL
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - release 1.2
     - k = 4 to 7
     - k = 2 to 5
     - k = 0 to 3
     - k = -2 to +1
   * - ECO 2
     - none
     - none
     - none
     - none
   * - ECO 2 with the threshold read from the register again (fault)
     - k = 4 to 7
     - k = 2 to 5
     - k = 0 to 3
     - k = -2 to +1

``score_write`` passes on both RTLs, the new SCORE taking effect from k = 5, 3, 1 and -1 on
``u_part0`` to ``u_part3``, and fails on a fault that scores the hop weights a cycle late with the
bias on time (u_part0 k 5, u_part1 k 3, u_part2 k 1 and u_part3 k -1, where W took a third slot).
Both faults are committed in ``tests/faults`` as patches of ``eco/eco2.patch`` and planted by the
base partition's sign-off configuration. In Verilator, which sign-off's checks use, the two runs
took 0.35 to 0.45 s and 0.10 to 0.14 s and gave the same verdicts and outcome lines.

The testbench's twelve runs agree port by port in every cycle between release 1.2's RTL and the RTL
with ECO 2 (``make eco2-lockstep``: 12 of 12 SAME), since none of them writes FLOWLET with a
descriptor in flight. Every one also passes on the patched RTL in the simulator.

Not checked
-----------

- No edge after which the new value must be in force: the runs print where each partition switches
  but do not fail on a late one. Their k ends at +10.
- A delay of all three SCORE fields together still gives one value a descriptor, which
  ``score_write`` cannot tell from a correct design. On ``u_part3`` the new SCORE is used from
  k = -1, one edge from the bound.
- Both runs use one port of an otherwise idle tile, and the scoreboard refuses a route write,
  notification or queue-depth load near a descriptor in the window.
