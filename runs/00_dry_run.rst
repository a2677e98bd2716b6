Run 00: dry run on a stand-in netlist
=====================================

Before the partition RTL existed, the scripts ran on a rough stand-in with the partition's ports and its
twelve macros (8,015 cells, 3,296 flops), synthesized for the purpose and never kept. It decided two things
about the clock tree.

SRAM clock pins
---------------

With the SRAM clock pins hung on the leaf net of the nearest register, hold into the banks failed by 155 ps
at FF:

.. code-block:: text

   40.3  132.7 ^ clkbuf_leaf_32_clk/Y (BUFx8_ASAP7_75t_R)
  132.2  264.9 ^ g_bank[4].u_flowlet/wclk (fakeregfile_128x64)
  50.0  320.5   library hold time
       -155.6   slack (VIOLATED)

A clock pin of ``fakeregfile_128x64`` loads 25 fF (0.025 pF in its Liberty view), as much as fifty flops, and
that leaf net carried six of them. A first fix also took leaves behind clock gates. Each SRAM now gets a
buffer of its own beside its clock pins, fed from the net one level above the leaf of the nearest register on
the free-running clock, so that it stands in for a leaf buffer. Hold before repair went from -155 ps to
-73 ps. In the routed run 06 the latest SRAM clock pin arrives 28 ps after the mean of the port registers
at SS.

Hold margin
-----------

With a hold margin of 10 ps, hold repair put 2,605 buffers into a design of 3,296 flops, 1,263 of them on
scan inputs. The slack histogram of the scan inputs on the partition netlist, before repair:

.. list-table::
   :header-rows: 1

   * - Hold slack (ps)
     - below 0
     - 0 to 5
     - 5 to 10
     - 10 and more
   * - scan inputs
     - 145
     - 311
     - 897
     - 2,129

The margin is now 5 ps, the difference between flat and block hold seen on this kit. A scan input then needs
a buffer only where its slack is under 5 ps.
