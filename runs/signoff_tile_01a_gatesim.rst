Tile sign-off 01: cause of the gate-level failure
=================================================

Sign-off 01 of the tile (commit 88e2855) failed gate-level simulation of the
final netlist in eight of the twelve runs, from every start state. Each failure
is a congestion read of the master table that returns one fixed word per start
state (``589d3bb50217a24c`` from all ones, other words from the random starts),
while the synthesized netlist passes.

.. code-block:: text

   [556000] %Error: rtr_tile_env.svh:230: Assertion failed in rtr_tile_tb.rtr_tile_env.fail:
            congestion read of group 8 returns 589d3bb50217a24c, expected 0000000000000000

Diagnosis
---------

A fixed word that changes with the start state is the unknown value that the
macro model drives in a cycle without a read, so the macros were not reading
when the decoder sampled them. In the flattened final netlist the clock pins
of the two ``fakeram7_256x32`` macros sit on these leaf nets:

.. list-table::
   :header-rows: 1

   * - Macro
     - Leaf net also clocks
     - Clock gate above it
   * - ``u_congestion.u_ram_low``
     - ``u_config.cfg_rsp_data[*]``
     - the response register's gate, enabled only while a response loads
   * - ``u_congestion.u_ram_high``
     - ``u_qd_east.depth_out[*]``
     - the east queue-depth register's gate, enabled by ``qd_valid``

The clock-tree stage takes the memories' clock pins off the clock net, builds
the tree and then hangs each memory on the leaf net of the nearest register.
It did not look at what stood above that leaf, so both memories ended up
behind clock gates, and they were clocked only in cycles in which those gates
were enabled. The synthesized netlist has no tree, which is why it passed.

Check of the diagnosis
----------------------

We edited a copy of the run's flattened netlist so that both macros take the
clock of the congestion unit's own registers, rebuilt the same Verilator
bench from the run's command file and ran it from the first random start
(seed 1). Every test that had failed passed: reset, notify, workload
(1.000 decisions per port and cycle, latency 9), replica, tbase and
backpressure. The other starts were not repeated on the edited copy.

Fix
---

The tile's clock-tree script now takes as candidates only registers whose
clock pin climbs through buffers alone to the ``clk`` port, and stops if it
finds none (commit 57b887d). The partition's script already kept to the
free-running clock. The fix is judged by the next whole sign-off run of the
tile; until then the gate-level row stays in the pending list.

The equivalence and RTL checks of that run did flag the moved clock pins: the
two ``clk`` pins of the master table are among the 18 macro inputs that they
list as different (``equiv/points.txt``), beside the partitions' ``scan_in``
pins, and only the summary line left them out of view.
