Hand-off 02: constraints that stand alone, on the build of release 1.0
======================================================================

The hand-off copied ``constraints/LEVEL.sdc``, whose first line sources the
sign-off command's ``sdc.tcl`` from its installation, for ``at_mean_arrival``.
Chip integration does not have that file. ``at_mean_arrival clk`` returns
``-clock clk -reference_pin PIN``, where PIN is the register clock pin
nearest the mean arrival of ``clk`` at the session's corner, macros and clock
gates left out. It also propagates the clocks.

``make handoff`` now runs that call on the hand-off netlist and parasitics in
one openroad session per mode (``func``, ``shift``, ``views``) and corner,
and writes the hand-off's ``LEVEL.sdc`` from the committed file with the
source line dropped and the call replaced by the pins it chose, a
``set_propagated_clock`` and a check that ``view_corner`` names a corner.
The project's own runs still read the committed files. The hand-off's mode
files are then read alone, in the same kind of session, and compared with
the first (``flow/handoff_sdc.py``). We ran it on the layouts of sign-off 05
with ``HANDOFF_DIR=build/s6_handoff HANDOFF_LAYOUTS= THREADS=1``.

The pin differs by corner and by mode. In the partition ``shift`` picks
other pins than ``func``, while ``views`` (no driving cells) picks the same
as ``func``. Sign-off 05's own sessions, on its own extraction, chose other
pins again (``u_regs.inject_mask[47]`` at SS in the base partition), so the
table is written from the hand-off's parasitics, which are what integration
reads.

Result
------

The first comparison failed in every session of the base partition, with one
line missing from the hand-off's constraints:

.. code-block:: text

   func_ss: 1 constraints missing, 0 added, first: set_propagated_clock [get_clocks {clk}] | -

``at_mean_arrival`` propagates the clocks as a side effect. Without that the
reference pin has no latency and every budget moves by the clock's insertion,
so the written file now sets it. After the change every session of both
partitions came out the same:

.. code-block:: text

   base rtr_part
   session   reference pin                                arrival_ps  ports with both delays  result
   func_ss   u_flowlet_pipe.last_entry[52]$_DFF_P_/CLK    227.08      986 of 986              same
   func_tt   u_regs.counter[49]$_SDFF_PP0_/CLK            168.15      986 of 986              same
   func_ff   u_flowlet_pipe.tag5[19]$_DFF_P_/CLK          134.69      986 of 986              same
   shift_ss  u_flowlet_pipe.forwarded4$_DFF_P_/CLK        224.86      986 of 986              same
   shift_tt  u_flowlet_pipe.entry5[52]$_DFF_P_/CLK        167.15      986 of 986              same
   shift_ff  fields3[22]$_DFF_P_/CLK                      134.43      986 of 986              same
   views_ss  u_flowlet_pipe.last_entry[52]$_DFF_P_/CLK    220.44      986 of 986              same
   views_tt  u_regs.counter[49]$_SDFF_PP0_/CLK            163.92      986 of 986              same
   views_ff  u_flowlet_pipe.tag5[19]$_DFF_P_/CLK          131.71      986 of 986              same

   shrunk rtr_part
   func_ss   fields4[50]$_DFF_P_/CLK                      229.06      986 of 986              same
   func_tt   u_ring_node.route_a[4]$_DFF_P_/CLK           168.59      986 of 986              same
   func_ff   u_out_fifo.g_entry[2].stored[30]$_DFF_P_/CLK 134.02      986 of 986              same
   shift_ss  u_path_select.route_b7[45]$_DFF_P_/CLK       224.98      986 of 986              same
   shift_tt  u_ring_node.flit[14]$_DFF_P_/CLK             165.83      986 of 986              same
   shift_ff  u_path_select.route_b6[34]$_DFF_P_/CLK       132.07      986 of 986              same
   views_ss  fields4[50]$_DFF_P_/CLK                      222.39      986 of 986              same
   views_tt  u_ring_node.route_a[4]$_DFF_P_/CLK           164.35      986 of 986              same
   views_ff  u_out_fifo.g_entry[2].stored[30]$_DFF_P_/CLK 131.03      986 of 986              same

Both tiles first failed on three ports (``rst_n``, ``tbase_rst_n``,
``scan_en``) whose delays ``write_sdc`` gives without ``-min`` or ``-max``,
which the comparison did not count. Their constraints were already the same.
With that counted, the comparison was run again by hand on the same session
outputs (the sessions were not repeated), and every session of both tiles
came out the same, 1,805 of 1,805 ports with both delays:

.. code-block:: text

   base rtr_tile                                                shrunk rtr_tile
   func_ss   u_south1.spare_data[48]$_DFF_P_/CLK        420.23  u_north2.g_entry[3].data[54]$_DFF_P_/CLK            413.88
   func_tt   u_north1.g_entry[3].data[90]$_DFF_P_/CLK   314.25  u_south1.head_data[11]$_DFF_P_/CLK                  308.95
   func_ff   u_north0.g_entry[1].data[79]$_DFF_P_/CLK   255.70  u_south0.head_data[24]$_DFF_P_/CLK                  250.40
   shift_ss  u_north2.in_ready$_DFF_P_/CLK              426.73  u_time_base.g_gray_sync[17].u_sync.stage2$_DFF_P_/CLK 418.07
   shift_tt  u_north1.write_pointer[1]$_DFFE_PP_/CLK    319.16  u_time_base.offset[13]$_DFFE_PP_/CLK                314.31
   shift_ff  u_time_base.time_now[4]$_DFFE_PP_/CLK      259.69  u_time_base.g_gray_sync[14].u_sync.stage2$_DFF_P_/CLK 255.62
   views_ss  u_south1.spare_data[158]$_DFF_P_/CLK       395.36  u_south3.head_data[46]$_DFF_P_/CLK                  388.16
   views_tt  u_north3.g_entry[0].data[37]$_DFF_P_/CLK   300.63  u_ring.return_data[61]$_DFF_P_/CLK                  294.35
   views_ff  u_north3.g_entry[1].data[38]$_DFF_P_/CLK   247.21  u_south0.head_data[91]$_DFF_P_/CLK                  241.36

In the tile ``views`` picks other pins than ``func``, so the driving cell on
``clk`` moves the choice there.

Every read gave no message, and every port but the clocks has a minimum and a
maximum delay. The effective constraints (``write_sdc``) of each pair are
identical, so each budget has the same value, clock and reference pin.

To see the comparison fail on a wrong value, we copied the base partition's
folder with the SS ``func`` pin replaced by the FF one, which sits 1.2 ps
earlier at SS:

.. code-block:: text

   func_ss  u_flowlet_pipe.tag5[19]$_DFF_P_/CLK  225.88  986 of 986  FAIL
     func_ss: reference u_flowlet_pipe.tag5[19]$_DFF_P_/CLK at 225.88 ps, at_mean_arrival's
              u_flowlet_pipe.last_entry[52]$_DFF_P_/CLK at 227.08 ps
     func_ss: 1972 constraints missing, 1972 added

Not settled
-----------

- In ``shift`` both files leave 1,762 endpoints unconstrained in the
  hand-off session of the partition and 11,922 in the tile's
  (``check_setup``). They are the same
  with and without ``at_mean_arrival``, so they come from the committed
  shift constraints on this netlist, not from the change. Sign-off's own
  check of the shift mode passed on its layout, and we have not found why it
  and this session differ.
- Only openroad was tried for the check. OpenSTA's ``sta`` ran
  ``at_mean_arrival`` too, but chose another pin at SS
  (``u_path_select.load5[33]``), since it leaves the SRAMs out only in a
  session that has a database loaded.
- ``make handoff`` has not yet run whole with the corrected comparison.
- The hand-off's ``LEVEL.sdc`` now changes with every commit, because its
  first line names the release and commit.
