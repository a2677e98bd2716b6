source /opt/signoff/sdc.tcl

# MODE
# The sign-off modes and the timing views set constraint_mode and then source this file. The flow reads it
# alone, with functional clocks and scan_en free.
if {![info exists constraint_mode]} {
    set constraint_mode flow
}

# CLOCKS
# In shift mode the tester drives both clock pins at 100 MHz in one phase, so they are timed together.
if {$constraint_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name tbase_clk -period 10000 [get_ports tbase_clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name tbase_clk -period 3200 [get_ports tbase_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The master table's view is characterized at the typical corner only, so its own delays get twice the derate.
set memories [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT DRIVE AND LOAD
# Timing views are written without driving cells, which would otherwise add their delay to every arc.
if {$constraint_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# SOUTH: DESCRIPTOR LINKS
set_input_delay {*}$outside -max 400 [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc*_valid desc*_data*}]
set_output_delay {*}$outside -max 400 [get_ports desc*_ready]
set_output_delay {*}$outside -min 0 [get_ports desc*_ready]

# NORTH: DECISION LINKS
set_output_delay {*}$outside -max 450 [get_ports {dec*_valid dec*_data*}]
set_output_delay {*}$outside -min 0 [get_ports {dec*_valid dec*_data*}]
set_input_delay {*}$outside -max 450 [get_ports dec*_ready]
set_input_delay {*}$outside -min 0 [get_ports dec*_ready]

# EAST: QUEUE DEPTH, NOTIFICATIONS AND CONFIGURATION
set east_inputs [get_ports {qd_valid qd_depth* ntf_valid ntf_data* cfg_valid cfg_data* cfg_last}]
set east_outputs [get_ports {ntf_ready cfg_ready cfg_rsp_valid cfg_rsp_data*}]
set_input_delay {*}$outside -max 550 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 550 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# WEST: SCAN
# The scan pins sit on the west edge and the chains cross the whole tile to the partitions, whose scan pins take
# 600 ps outside. So the tile's scan pins get small budgets, and scan_en none, for its tree to every scan flop.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
# The zero input delays only give the reset paths a start, without which the timer counts the first stages of
# the synchronizers as unconstrained.
set resets [get_ports {rst_n tbase_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock tbase_clk [get_ports tbase_rst_n]

# Both resets are asynchronous at the pins and enter through synchronizers. Setup is bounded by one core period
# so that the assertion reaches every first stage within a cycle, and hold has no meaning for them.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# TIME BASE CROSSINGS
if {$constraint_mode ne "shift"} {
    # The Gray-coded count crosses from tbase_clk into the clk synchronizers. One core period bounds the skew
    # between its bits, well inside the 3200 ps in which only one bit changes, and hold has no meaning here.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks tbase_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tbase_clk] -to [get_clocks clk]

    # No function crosses from clk into tbase_clk. The only such paths end at the scan pins of the time-base
    # flops (scan_en and the chain that reaches them), which hold still outside shift mode. They get the same
    # bound, and no hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tbase_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tbase_clk]
} else {
    set gray [get_cells u_time_base.gray*]
    set gray_sync [get_pins u_time_base.g_gray_sync*.u_sync.stage1*/D]
    set tbase_reset [get_cells u_time_base.u_tbase_reset_sync.stage2*]
    set tbase_reset_sync [get_pins u_time_base.u_tbase_reset_core_sync.stage1*/D]

    # Shift times the two clocks as one, yet the Gray count still reaches the D pins of its clk
    # synchronizers, which scan_en holds deselected. Those paths keep the functional bound and no
    # hold check. The chain crosses into clk through the lockup latch and SI pins, and stays timed.
    set_max_delay 1000 -ignore_clock_latency -from $gray -to $gray_sync
    set_false_path -hold -from $gray -to $gray_sync

    # The synchronized time-base reset enters its clk synchronizer the same way.
    set_max_delay 1000 -ignore_clock_latency -from $tbase_reset -to $tbase_reset_sync
    set_false_path -hold -from $tbase_reset -to $tbase_reset_sync
}
