source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $results/5_route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# FILL
# Filler cells only: decap placed after routing can break spacing to wires.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/6_final_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final
report_key_paths 6_final
tee -file $reports/6_final_clock.rpt -quiet {report_clock_skew}
tee -append -file $reports/6_final_clock.rpt -quiet {report_clock_latency}
