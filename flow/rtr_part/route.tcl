source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTING_LAYER_ADJUSTMENT)
}
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_2_grt_repair
report_key_paths 5_2_grt_repair
write_db $results/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
source $::env(ROUTE_HOOK)

write_db $results/5_route.odb
