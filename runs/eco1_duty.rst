ECO 1: SRAM enable duty on the workload run
===========================================

Before the SRAM clocks were gated, we measured how often each SRAM port is enabled on the locked workload
run, the run whose activity the power check reads. ``make eco1-duty`` runs the testbench's workload
(``+test=workload +period_ns=1``, seed 1) in the simulator on release 1.0's RTL, with a counter bound to the
enable and clock pins of every SRAM model (``eco/duty_monitor.sv``). Each counter samples its enable at every
rising edge of the tile clock, from time zero to the end of the run. ``eco/duty_table.py`` turns the counts
into the table below and fails when the run did not pass, when a port is missing or counted twice, or when
the ports saw different numbers of cycles or different sustained windows.

The run takes 5,089 clock cycles, the same window as the power check's 5,090.5 ns. The partition rows give
``u_part0``, the instance whose activity the partition's power check reads, and the range over the four
partitions.

The whole run includes reset, configuration and the drain at the end, so its duty is lower than at the
specification's sustained rate. The column Sustained gives each enable's share of the 2,000 cycles in which
the workload test measures its decision rate, with traffic offered on every port and ready held high. The
counters find that window as the last 2,000 rising edges before the test's generators stop.

.. code-block:: text

   ======================================  ======  ======  ====  ======  =================  ===========  =============
   Macro                                   Port    Pin     High  Duty %  Four partitions %  Sustained %  Clock edges %
   ======================================  ======  ======  ====  ======  =================  ===========  =============
   u_flowlet_pipe.u_table.g_bank[0].u_ram  read    ren_in  306   6.0     1.7 to 7.8         13.5         100.0
   u_flowlet_pipe.u_table.g_bank[0].u_ram  write   wen_in  591   11.6    7.3 to 13.4        13.5         100.0
   u_flowlet_pipe.u_table.g_bank[1].u_ram  read    ren_in  269   5.3     2.2 to 6.0         12.2         100.0
   u_flowlet_pipe.u_table.g_bank[1].u_ram  write   wen_in  554   10.9    7.8 to 11.6        12.2         100.0
   u_flowlet_pipe.u_table.g_bank[2].u_ram  read    ren_in  555   10.9    2.3 to 10.9        25.2         100.0
   u_flowlet_pipe.u_table.g_bank[2].u_ram  write   wen_in  840   16.5    7.9 to 16.5        25.1         100.0
   u_flowlet_pipe.u_table.g_bank[3].u_ram  read    ren_in  225   4.4     3.6 to 10.0        10.4         100.0
   u_flowlet_pipe.u_table.g_bank[3].u_ram  write   wen_in  510   10.0    9.2 to 15.6        10.5         100.0
   u_flowlet_pipe.u_table.g_bank[4].u_ram  read    ren_in  339   6.7     0.8 to 6.7         15.6         100.0
   u_flowlet_pipe.u_table.g_bank[4].u_ram  write   wen_in  624   12.3    6.4 to 12.3        15.7         100.0
   u_flowlet_pipe.u_table.g_bank[5].u_ram  read    ren_in  98    1.9     1.9 to 5.8         4.4          100.0
   u_flowlet_pipe.u_table.g_bank[5].u_ram  write   wen_in  383   7.5     7.5 to 11.4        4.3          100.0
   u_flowlet_pipe.u_table.g_bank[6].u_ram  read    ren_in  206   4.0     4.0 to 11.5        9.6          100.0
   u_flowlet_pipe.u_table.g_bank[6].u_ram  write   wen_in  491   9.6     9.6 to 17.1        9.5          100.0
   u_flowlet_pipe.u_table.g_bank[7].u_ram  read    ren_in  202   4.0     4.0 to 9.0         9.1          100.0
   u_flowlet_pipe.u_table.g_bank[7].u_ram  write   wen_in  487   9.6     9.6 to 14.6        9.2          100.0
   u_path_select.g_replica[0].u_ram        read    ren_in  416   8.2     8.2 to 21.1        18.7         100.0
   u_path_select.g_replica[0].u_ram        write   wen_in  623   12.2    12.2 to 12.2       14.9         100.0
   u_path_select.g_replica[1].u_ram        read    ren_in  1784  35.1    22.2 to 35.1       81.3         100.0
   u_path_select.g_replica[1].u_ram        write   wen_in  805   15.8    15.8 to 15.8       24.0         100.0
   u_path_select.u_route_a                 enable  ce_in   2517  49.5    49.5 to 49.5       100.0        100.0
   u_path_select.u_route_a                 write   we_in   317   6.2     6.2 to 6.2         0.0          100.0
   u_path_select.u_route_b                 enable  ce_in   2517  49.5    49.5 to 49.5       100.0        100.0
   u_path_select.u_route_b                 write   we_in   317   6.2     6.2 to 6.2         0.0          100.0
   u_congestion.u_ram_low                  enable  ce_in   1178  23.1                       40.5         100.0
   u_congestion.u_ram_low                  write   we_in   683   13.4                       18.1         100.0
   u_congestion.u_ram_high                 enable  ce_in   1302  25.6                       46.3         100.0
   u_congestion.u_ram_high                 write   we_in   745   14.6                       20.9         100.0
   ======================================  ======  ======  ====  ======  =================  ===========  =============

Gating
------

The views charge 1.345 pJ on each edge of each clock pin, enabled or not, so an ungated pin costs 2.69 mW at
1 GHz, and a gate saves the share of cycles in which its enable is low.

.. list-table::
   :header-rows: 1

   * - Ports
     - Duty
     - Gated
     - Saving in ``u_part0`` (mW)
   * - 8 flowlet bank read clocks
     - 1.9 to 10.9%
     - yes, by ``bank_read``
     - 20.4
   * - 8 flowlet bank write clocks
     - 7.5 to 16.5%
     - yes, by ``bank_write``, clear included
     - 19.2
   * - 2 replica write clocks
     - 12.2 and 15.8%
     - yes, by ``replica_store``, clear included
     - 4.6
   * - 2 replica read clocks
     - 8.2 and 35.1%
     - yes, by ``replica_read``
     - 4.2
   * - 2 route table clocks
     - 49.5%
     - no
     - none
   * - 2 master table clocks (top)
     - 23.1 and 25.6%
     - yes, by ``chip_enable``
     - 4.1 at the top

The route tables are enabled in every cycle that carries a descriptor. Their 49.5% is the share of the run
with traffic, and in the sustained window it is 100%, so they stay ungated. Each replica is read
only for the groups of its half, so the replica reads are low in most cycles of the whole run on every
partition and are gated too. The saving comes to about 48 mW a partition on this run, which takes the views' 60.9 mW to about
12.5 mW before the gates' own power.

With the patch applied, ``make eco1-duty-patched`` gives the same enable counts on every port, and each gated
clock pin then sees an edge only in the cycles in which its enable is high (the last column, a few cycles
more from the unknown enables before reset).

At the sustained rate
---------------------

In the sustained window the flowlet banks are enabled in 2.0 to 26.9% of cycles over the four partitions, and
the master table in 40.5 and 46.3%, so these gates still save most of their clock power at full load. The
replica reads are not. Every descriptor reads exactly one replica, so their two enables add up to 100% in the
window, and the replica that holds the busier half of the workload's groups is read in 51.8 to 81.3% of
cycles (81.3% in ``u_part0``). That gate saves less than a fifth of its pin's clock power at full load,
against 65% over the whole run. Each gate is still never worse than the ungated pin, apart from its own
power, and the whole run is what the power check reads.

Not checked
-----------

Sign-off's power run uses another simulator. The run length agrees with it, but the counts were not
compared cycle by cycle.
