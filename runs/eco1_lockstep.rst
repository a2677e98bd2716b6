ECO 1: lockstep with release 1.0
================================

Equivalence ties each ECO netlist to the patched RTL, and the locked testbench checks the patched RTL against
the reference model. Neither compares the patched RTL with release 1.0's, whose SRAM clock pins take clk
directly. We therefore run both RTL versions side by side on the same stimulus and compare what they drive
at their ports, cycle by cycle.

Method
------

``make eco1-lockstep`` runs each of the locked testbench's twelve tests (those of the tile's design file)
twice in the simulator, once on release 1.0's RTL (``rtl/``) and once on the patched copy that
``make eco1-rtl`` writes from ``eco/eco1.patch``, with seed 1 and a 1 ns period on both. The two file lists
differ only in the RTL and in the gate cell's model. ``eco/lockstep_trace.sv`` is bound to ``rtr_tile`` and
writes one line per clk cycle with these outputs, read at clk's falling edge:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
   * - tile
     - ``desc0_ready`` to ``desc3_ready``, ``dec0_valid`` to ``dec3_valid``, ``dec0_data`` to ``dec3_data``,
       ``ntf_ready``, ``cfg_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data``, ``scan_out``
   * - each of ``u_part0`` to ``u_part3``
     - ``desc_ready``, ``dec_valid``, ``dec_data``, ``ring_out_valid``, ``ring_out_data``, ``scan_out``

That is 41 ports, in four-state hex, so an unknown bit must also match. The trace starts with a header of
port names and widths and ends with a trailer holding the cycle count, written when the run finishes.
``eco/lockstep_compare.py`` then reads both traces and fails on the first cycle where any port differs,
naming the cycle and the port. It also fails on a missing or empty trace, a trace without its trailer or
shorter than the other, different port headers, a skipped cycle number or any line or value it cannot
parse. A test passes only when the traces agree and both runs end in BENCH PASS with exit code 0.

Result
------

All twelve tests agree in every cycle, at commit 554fe58 with the ECO patch of 2e85119. The 24 runs and
their comparisons took 70 to 78 s with 4 threads. The traces take 56 MB a side, in ``build/eco1/lockstep``.

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles
     - Trace (bytes, each side)
     - Result
   * - workload
     - 5,090
     - 1,857,506
     - same
   * - forward
     - 2,560
     - 934,056
     - same
   * - replica
     - 2,084
     - 760,316
     - same
   * - ecc
     - 22,612
     - 8,265,650
     - same
   * - collide
     - 1,526
     - 556,646
     - same
   * - backpressure
     - 3,980
     - 1,452,356
     - same
   * - route
     - 18,706
     - 6,836,054
     - same
   * - notify
     - 5,786
     - 2,111,546
     - same
   * - tbase
     - 3,838
     - 1,400,526
     - same
   * - wrap
     - 78,189
     - 28,606,832
     - same
   * - reset
     - 8,031
     - 2,930,971
     - same
   * - candidates
     - 8,033
     - 2,931,701
     - same

Note that the SRAM models differ inside even so. Release 1.0's register file model drives its read data
unknown on a clock edge without a read, while a gated read clock gives no edge and the data holds. No
port shows it, so the partition uses read data only in cycles that read.

Failing case
------------

The committed fault ``tests/faults/eco1_replica_gate.patch`` (the design review's row E2) was applied with
``patch -p1`` to an exported copy of the same commit, as the partition's ECO configuration plants it, and
``make eco1-lockstep`` ran there with its own build folder. The replica write clocks are then gated off during
the table clear, so the replicas keep unknown words after reset. Eleven of the twelve tests fail:

::

   workload: DIFFERENT: first difference at cycle 2539, port u_part1.dec_data: 059f3115ddbb01300000000e against 059f3115da7001300000000e, bench FAIL on patched
   reset: DIFFERENT: first difference at cycle 552, port u_part1.dec_data: 06e0be44e5fd012500000002 against 06e0be449805012500000002 (and 2 more ports), bench FAIL on patched
   wrap: SAME: 78189 cycles of 41 ports

The differing digits are the decision's group and egress port. In the reset test the partitions'
``dec_data`` differs at cycle 552 and the tile's ``dec1_data`` to ``dec3_data`` one cycle later, when the north
registers pass the decisions on. The testbench, which counts rising edges, reports its first mismatches at
its cycle 554. The wrap test sends 104 descriptors and agrees in the lockstep as in the testbench, so this
fault does not reach its decisions.

The comparison was also given hand-made traces, derived from the real forward trace: one cut short, one
without its trailer, one ending early with a correct trailer, one with a skipped cycle number, one with a
digit that is not hex, one with a ready bit flipped at cycle 499, an empty one and a missing one. Each was
rejected, and the flipped bit was named as ``desc0_ready`` at cycle 499.

Not covered
-----------

- Only the twelve tests with seed 1 were run, so this is a simulation of their stimulus and no proof. A
  difference that these tests do not reach, such as the fault in the wrap test, stays unseen.
- ``scan_en`` stays low in every test, so shift mode is not compared. The scan shift simulation of sign-off
  covers the gates in shift.
- Ports are read once a cycle at clk's falling edge. A glitch or an edge within the cycle, and the timing of
  the SRAM clock pins, are not seen here. The SRAM clock checks cover those pins.
- Internal state is not compared, only the ports listed above. A change that never reaches them, such as a
  gate held open in functional mode, passes.
- Both runs are on RTL in one four-state simulator without delays. The ECO netlists are linked to release
  1.0 only through this comparison and the equivalence proofs to the patched RTL.
