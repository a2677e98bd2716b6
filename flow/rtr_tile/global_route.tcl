source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts
set block [ord::get_db_block]
file mkdir $build/reports

# ROUTING CAPACITY
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# OVERFLOW AT THE KEEP-OUT
# The queue-depth hop, the ring and time_now all cross the keep-out; every overflow marker
# within 40 um of it is counted.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set near [list [expr {[ord::dbu_to_microns [$keepout xMin]] - 40.0}] [expr {[ord::dbu_to_microns [$keepout xMax]] + 40.0}]]
set markers 0
set markers_near 0
set report [open $build/reports/congestion.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*bbox\s*=\s*\(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $line -> x y]} continue
  incr markers
  if {$x >= [lindex $near 0] && $x <= [lindex $near 1]} { incr markers_near }
}
close $report
puts "global route overflow markers: $markers, near the keep-out: $markers_near"

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db $build/5_1_grt.odb
