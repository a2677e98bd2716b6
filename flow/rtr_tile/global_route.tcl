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
# wires, and hold repair then builds them again. Sizing alone keeps the setup margin, because
# buffering spread repeaters over nets that met timing and crowded the routes (391 edges over
# the adjusted capacity, against 33 without it).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering
repair_hold

# SLEW ON LONG NETS
# A few long spine nets (the ring's return, scan links, the queue-depth copies and enable) come
# near the library's slew limit on their global routes, and routing added up to 10% to them
# (run 13). repair_design would buffer thousands of nets here, so each net whose slew passes
# 80% of its limit gets one buffer halfway to its farthest load instead.
proc nets_near_slew_limit {share} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_count 1000 }
  lsort -unique [lmap line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit slew]} continue
    if {$slew < $share * $limit} continue
    set object [get_pins -quiet $pin]
    if {$object eq ""} continue
    get_full_name [get_nets -of_objects $object]
  }]
}
set slew_buffers 0
set long_nets [nets_near_slew_limit 0.8]
foreach name $long_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far_x $driver_x
  set far_y $driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > abs($far_x - $driver_x) + abs($far_y - $driver_y)} {
      set far_x $x
      set far_y $y
    }
  }
  insert_buffer -net $name -buffer_cell $::env(SLEW_BUFFER) \
    -location [list [ord::dbu_to_microns [expr {($driver_x + $far_x) / 2}]] [ord::dbu_to_microns [expr {($driver_y + $far_y) / 2}]]] \
    -buffer_name slew_buffer -net_name slew_net
  incr slew_buffers
}
puts "slew buffers on long nets: $slew_buffers"
mend_port_buffers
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
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db $build/5_1_grt.odb
