Tile run 02: hold at the tile's inputs
======================================

The first synthesized tile netlist (16,382 cells, 6,837 flops) ran with the stand-in partition abstract of
run 01. Placement met timing on clk (WNS +11.3 ps), and the clock tree then failed in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4238 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13482 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

- The tree is balanced: the registers of every unit arrive within 10 ps of each other at the slow corner,
  about 550 ps after the clock pin, because they are balanced against the partitions' own latency of 233 ps
  behind their clock pins.
- Inputs count from the mean arrival with no hold margin. A hold check takes the reference register's early
  arrival against the capturing register's late one, so the 5% derate alone costs 10% of the 550 ps on every
  input path. The south links, the queue-depth vector and the configuration inputs, about 2,100 ends, missed
  hold by 40 to 100 ps, and the partition boundaries and scan links by up to 40 ps.

Fix
---

- Each input's port buffer is a hold buffer (HB4xp67), and hold repair alone may use the HB cells. The east
  inputs, whose budget is 550 ps, keep plain port buffers.
- The placement hook no longer sets the aim at sign-off. Its crosstalk terms doubled the hold buffers
  (7,360 against 3,422 at the tree stage of the same netlist), while sign-off times in plain openroad sessions.
- Hold repair keeps no margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 05
   * - hold buffers at the clock tree
     - 13,482 and stopped
     - 2,384
   * - hold WNS after repair (ps)
     - not reached
     - +6.4

The constraints now bound the scan paths from clk into the time-base flops, which the flow had timed as a
synchronous crossing (-412.8 ps at placement on 50 ends).
