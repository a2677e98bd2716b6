source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage 5_route
file mkdir $build/views $build/reports

# FILL
# Fillers of every Vt, and no decap cells, which placed after routing can break the spacing to its wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# EXTRACTION
# The timer takes the extraction through its SPEF file, read once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/rtr_tile.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/views/rtr_tile.spef
}

# REPORTS
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_clock_latency
report_port_registers
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/views/rtr_tile.v
write_sdc $build/views/rtr_tile.sdc
