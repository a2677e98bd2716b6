source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts
set block [ord::get_db_block]
file mkdir $build/reports

# ROUTING CAPACITY
# The layers above the cells' pins keep more of their tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)

# NETS PAST THE KEEP-OUT
# Nets with pins on both sides of the keep-out and a pin in the spine pass it. Those that come,
# through buffers and inverters, from a queue-depth copy take the M6 band over it, and the ring,
# time_now and the rest stay on M4 and below beside it.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set spine_top [lindex [lsort -integer [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_part"} continue
  [$inst getBBox] yMin
}]] 0]
set band_nets {}
set beside_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set west 0
  set east 0
  set in_spine 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box xMax] < [$keepout xMin]} { set west 1 }
    if {[$box xMin] > [$keepout xMax]} { set east 1 }
    if {[$box yMin] <= $spine_top} { set in_spine 1 }
  }
  if {!($west && $east && $in_spine)} continue
  set source [source_instance $net]
  if {$source ne "NULL" && [string match u_qd_copy* [$source getName]]} {
    lappend band_nets [$net getName]
  } else {
    lappend beside_nets [$net getName]
  }
}
puts "nets past the keep-out: [llength $band_nets] in the M6 band, [llength $beside_nets] beside it"
source $hooks/tile_route.tcl

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt
# No repair_design here: on global routes it rebuffers the hold chains of the tree stage as long
# wires, and hold repair then builds them again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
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
report_clock_skew
report_port_registers
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db $build/5_1_grt.odb
