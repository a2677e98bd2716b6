Tile sign-off 01: first whole run from a clean checkout
=======================================================

``make signoff-tile`` ran in the clean clone of the partition's sign-off 01,
pulled to commit 88e2855 (the route hook of layout run 09). The tile's layout
stages took about 25 minutes, and ``signoff run signoff/rtr_tile.toml`` was
still running when these lines were read; the checks below are those it had
reported. The partition it judges is the one of partition sign-off 01, whose
verdict was FAIL on two stale pending rows, so the levels check cannot pass in
this run.

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15
   FAIL  crossings    fail other/rst_n: rst_n, tbase_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  equiv        fail macros: 18 of 3302 macro inputs differ from the synthesised netlist: u_part3/scan_in[0] ...
   FAIL  gatesim      fail final/test=workload: ... congestion read of group 209 returns 589d3bb50217a24c, expected 0000000000000000
   FAIL  slack        fail setup/func/SS: -0.014066 ns, cfg_data[62] to u_config.outstanding$_DFF_P_/D; 3 of 17032 endpoints
                      fail hold/shift/SS: -0.16774 ns, u_time_base.gray[14]$_DFF_P_/QN to u_time_base.g_gray_sync[14].u_sync.stage1$_DFF_P_/D
   FAIL  rtl          fail macros: 18 of 3302 macro inputs differ from the RTL: u_part3/scan_in[0] ...
   FAIL  clocks       fail slew/func/TT: 60.423 ps (at most 60), u_qd_east.depth_out[424]$_DFF_P_/CLK; 3 of 6853 pins over
   PASS  size, design, bench, placement, coverage, grid, macros, parasitics, electrical, corners, lvs, routing,
         exceptions, constrained, sdc, mutants

Diagnosis and next steps:

- The lockup latch of chain 15 is intended; it is now allowed with its reason
  (f924a4a).
- The gate-level failure is the serious one. Every failing run stops at a
  congestion read that returns the same word from every start state, while the
  synthesized netlist passes, so the master table reads a wrong row in the
  final netlist. We suspect a zero-delay race: the table's clock pins sit
  behind more tree buffers than the registers that drive its address. This is
  not confirmed.
- Hold in shift mode on the Gray synchronizers: in shift both clocks run at
  10 ns in one phase and are timed together, and the tbase_clk tree is far
  shorter than the clk tree. The shift mode needs either balanced roots or a
  bound on that crossing as in the functional mode.
- Setup misses by 14 ps on three inputs of the configuration decoder, within
  the range that post-route repair reached in layout run 09.
- The equivalence and RTL checks differ only at the partitions' scan_in pins,
  which the top's stitched chains now drive.

- Three clock pins of the east queue-depth register are 0.4 ps over the
  60 ps slew limit at the typical corner.

Not reached when read: power, ir (the top's drop with the partitions' load),
drc, levels, goals and the project's own checks.
