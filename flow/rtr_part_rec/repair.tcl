# LAST REPAIR ON SIGN-OFF'S EXTRACTION
# The flow's routed and filled partition is timed on the parasitics that the sign-off command extracted from
# it, with the functional mode's constraints and the router's sign-off aim off, which read within a picosecond
# of sign-off's timer on release 1.0's partition (the eco case of the timer correlation record). Setup is
# repaired by buffers and threshold swaps, and hold to the margin, at the ends that miss it alone. New and
# resized cells are legalized around the locked layout, and the nets whose pins changed are routed again.
source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(REPAIR_START_DB)
set block [ord::get_db_block]

# Sign-off's extraction is read before the constraints, whose port budgets are taken from the registers'
# arrivals, and again after them.
read_signoff_parasitics $::env(REPAIR_SPEF_DIR)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(REPAIR_SPEF_DIR)
source $::env(REPAIR_TIMING_HOOK)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_stage 6_0_start

# REPAIR
record_start_state
remove_fillers
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTING_LAYER_ADJUSTMENT)
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence {buffer vt_swap}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_size_down
legalize_new_cells
set changed [destroy_changed_wires]
puts "repair: [llength $changed] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/6_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
write_changes $reports/6_repair_changes.rpt {}

# FILL
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/6_final_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DATABASE, DEF AND NETLIST
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# PARASITICS AND TIMING
# The flow's own extraction, as the release's final stage writes it, for the views. The final reading takes it
# for the nets routed again and sign-off's extraction of the start for every other net, in
# $results/parasitics/, as the repair saw them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
set start_nets [lmap net $changed { expr {[dict exists $::eco_start_pins $net] ? $net : [continue]} }]
read_merged_parasitics $results/6_final.spef $::env(REPAIR_SPEF_DIR) $start_nets $results/parasitics
set channel [open $reports/6_repair_nets.rpt w]
puts $channel [join $changed \n]
close $channel
report_stage 6_final
report_key_paths 6_final
tee -file $reports/6_final_clock.rpt -quiet {report_clock_skew}
tee -append -file $reports/6_final_clock.rpt -quiet {report_clock_latency}
