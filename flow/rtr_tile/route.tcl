source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_grt
file mkdir $build/reports

# DETAILED ROUTE
detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
source $hooks/tile_route_finish.tcl

write_db $build/5_route.odb

# REPORTS
# Markers that the router leaves can join nets, so the extraction here keeps going past them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
