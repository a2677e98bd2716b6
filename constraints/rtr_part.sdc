source /opt/signoff/sdc.tcl

# MODE
# The sign-off modes and the timing views set constraint_mode and then source this file. The flow reads it
# alone, with functional clocks and scan_en free.
if {![info exists constraint_mode]} {
    set constraint_mode flow
}

# CLOCK
if {$constraint_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are characterized at the typical corner only, so their own delays get twice the derate.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT DRIVE AND LOAD
# Timing views are written without driving cells, which would otherwise add their delay to every arc.
if {$constraint_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# DESCRIPTOR LINK
set_input_delay {*}$outside -max 600 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 600 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# DECISION LINK
set_output_delay {*}$outside -max 600 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data*}]
set_input_delay {*}$outside -max 600 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]

# QUEUE DEPTH
# qd_depth has no input register here. Its copy register sits in the spine under the partition and feeds the
# candidate multiplexers directly, so the outside share is only that register and a short wire.
set_input_delay {*}$outside -max 200 [get_ports qd_depth*]
set_input_delay {*}$outside -min 0 [get_ports qd_depth*]

# RING
set_input_delay {*}$outside -max 600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# TIME, POSITION AND RESET
set_input_delay {*}$outside -max 600 [get_ports {time_now* part_id* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {time_now* part_id* rst_n}]

# SCAN
# scan_en fans out to every scan flop and clock gate, so it keeps more than half the period for its buffer tree.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
