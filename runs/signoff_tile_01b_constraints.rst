Tile sign-off 01: constraints and configuration
===============================================

Three failures of the tile's sign-off 01 came from the constraints and the
sign-off configuration rather than from the layout: hold in shift mode on the
time-base synchronizers, a crossing entry of shift mode, and the macro inputs
of the equivalence and RTL checks. We fixed them in the constraints and in the
tile's configuration and judged the fixes on the unchanged layout of sign-off 01
(commit 88e2855), with the checks crossings, equiv, rtl, slack, constrained,
exceptions and sdc on two threads.

Run 01 reported:

.. code-block:: text

   FAIL  slack        fail hold/shift/SS: -0.16774 ns, u_time_base.gray[14]$_DFF_P_/QN to u_time_base.g_gray_sync[14].u_sync.stage1$_DFF_P_/D
   FAIL  crossings    fail other/rst_n: rst_n, tbase_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  equiv        fail macros: 18 of 3302 macro inputs differ from the synthesised netlist: u_part3/scan_in[0] ...
   FAIL  rtl          fail macros: 18 of 3302 macro inputs differ from the RTL: u_part3/scan_in[0] ...

Hold in shift mode
------------------

In shift mode both clocks run at 10 ns and are timed as one clock. The 24 ends
that missed hold at every corner were the D pins of the clk synchronizers'
first stages: 23 Gray bits (bit 23 passed by 133 ps) and the synchronized
time-base reset into its own clk synchronizer (-69.0 ps). They are functional
asynchronous crossings. In shift, scan_en holds those D pins deselected, and the
tbase_clk tree reaches its registers about 240 ps before the clk tree reaches
the synchronizers, since the two trees are not balanced against each other.
The scan chain crosses from tbase_clk into clk only through the lockup latch
``scan_lockup_15`` and SI pins. That path met hold by 4,856 ps at SS, because
the latch holds its data for half a period.

Shift mode now bounds exactly these paths as functional mode does. From the
Gray register to the first stages' D pins, and from the time-base reset
synchronizer to the first stage of its clk synchronizer, it sets a maximum delay
of 1,000 ps that ignores clock latency, and no hold check. The lockup latch's
paths keep their checks. Every slack of functional mode is the same as in run
01 at all three corners, and in shift mode only those 25 paths changed.

Crossing entry of shift mode
----------------------------

The configuration had an entry of scheme ``other`` for both reset pins in shift
mode, and it was the entry that failed. Sign-off does not search shift mode for
crossings (``mode shift only shifts scan chains, and was not searched``),
because scan_en holds every flop on its scan input there, so an entry of that
mode can match nothing. The entry is removed and a comment gives the reason. The
functional entries are unchanged and still match all 27 crossings.

Partition scan inputs in the equivalence checks
-----------------------------------------------

The RTL joins the partitions' scan inputs to the tile's ``scan_in`` pins, and
stitching puts a segment of the tile's own flops in front of each, so 16 of the
18 macro inputs differed by design. With scan_en low the partition ignores its
scan inputs, which its own equivalence check proves. A second ``[[inserted]]``
entry holds them at 0 for both checks. The ``ports`` key of that entry takes
only the tile's own ports, so it cannot name a partition pin.

The other two macro inputs that differ are real. They are the clock pins of the
master table, which the clock-tree stage of this layout hung on leaf nets behind
clock gates. That is the cause of the gate-level failure, and the flow now
keeps them on the free-running tree. The full list of run 01 (its
``points.txt``) already named both pins, but the summary line showed only the
first scan input. On this layout both checks still fail on those two pins, as
they must.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 01
     - With the fixes
   * - hold/shift/SS
     - -167.7 ps, 24 ends
     - +30.3 ps
   * - hold/shift/TT
     - -134.7 ps
     - +18.6 ps
   * - hold/shift/FF
     - -118.0 ps
     - +7.5 ps
   * - shift bound on the crossing (SS)
     - none
     - +542.6 ps against 1,000 ps
   * - lockup latch into clk, hold at SS
     - +4,856 ps
     - +4,856 ps
   * - setup and hold in functional mode
     - -14.1 ps setup at SS, +7.5 ps hold at FF
     - unchanged
   * - crossings other/rst_n
     - fail, matches nothing
     - entry removed, 27 crossings listed
   * - equiv and rtl macros
     - 18 of 3,302 differ
     - 2 of 3,302 differ (master table clock pins)
   * - constrained, exceptions, sdc
     - pass
     - pass

The run at commit aeff734 gave these lines. The two failures of crossings and
slack about pending rows ask for rows that now have nothing under them to be
removed, and the setup miss is the one named below.

.. code-block:: text

   FAIL  slack        fail pending/hold/*: nothing fails under the pending row rtr_tile:slack:hold/*: remove the row
   FAIL  crossings    fail pending/other/rst_n: nothing fails under the pending row rtr_tile:crossings:other/rst_n: remove the row
   OPEN  equiv        fail macros: 2 of 3302 macro inputs differ from the synthesised netlist: u_congestion.u_ram_low.u_macro/clk, u_congestion.u_ram_high.u_macro/clk
   OPEN  rtl          fail macros: 2 of 3302 macro inputs differ from the RTL: u_congestion.u_ram_low.u_macro/clk, u_congestion.u_ram_high.u_macro/clk
   PASS  exceptions, constrained, sdc

Bad inputs
----------

Each fix was undone once in a scratch copy of the configuration, on the same
layout, and the check failed:

- With the shift-mode exceptions taken out, slack failed again with
  ``hold/shift/SS: -0.16774 ns`` and 24 of 17,030 ends at each corner.
- With the removed shift-mode entry put back, crossings failed with
  ``other/rst_n: rst_n, tbase_rst_n: matches no crossing``. With the
  functional reset entry taken out, it failed with ``unlisted/func: 2 crossings
  with no [[crossing]] entry`` for both reset pins.
- With the new ``[[inserted]]`` entry taken out, equiv failed with ``18 of
  3302 macro inputs differ``, the 16 scan inputs and the two clock pins.

Left open
---------

- Setup in functional mode at SS is still -14.1 ps on three inputs of the
  configuration decoder. These fixes did not touch it.
- equiv and rtl fail on the master table's clock pins until a layout with the
  clock-tree fix is signed off.
- The checks were run on the layout of sign-off 01 only. gatesim, clocks and
  the checks that were not reached in run 01 were not run here.
