source [file dirname [info script]]/setup.tcl
read_stage 2_floorplan
source $hooks/tile_place.tcl
set block [ord::get_db_block]

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

source [file dirname [info script]]/scan.tcl

# PORT BUFFERS
# Inputs count from the mean clock arrival with no hold margin, while every register sees the
# tree's derate, so each input gets a hold buffer as its port buffer. The east inputs have the
# tightest budget, and theirs go back to plain buffers.
unset_dont_use $::env(PORT_HOLD_BUFFER)
buffer_ports -inputs -buffer_cell $::env(PORT_HOLD_BUFFER)
set_dont_use $::env(PORT_HOLD_BUFFER)
buffer_ports -outputs
foreach port [get_ports {qd_* ntf_* cfg_*} -filter "direction == input"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    replace_cell [get_cells -of_objects $pin] $::env(PORT_BUFFER)
  }
}

# QUEUE-DEPTH COPIES
# qd_depth enters a partition unregistered, so each copy register is set in the spine right
# under the pin that it drives and locked while the rest is placed around it.
set row_height 270
set copies {}
foreach part [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtr_part"} continue
    set inst }]] {
  set pins [lsort -integer -index 0 [lmap iterm [$part getITerms] {
    if {![string match qd_depth* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [source_instance [$iterm getNet]]
  }]]
  set span [expr {[lindex $pins end 0] - [lindex $pins 0 0]}]
  set width 0
  foreach pin $pins {
    incr width [[[lindex $pin 1] getMaster] getWidth]
  }
  set rows [expr {$width / max($span, 1) + 2}]
  set top [expr {[lindex [$part getLocation] 1] - 2 * $row_height}]
  set next_x [lrepeat $rows 0]
  set index 0
  foreach pin $pins {
    set inst [lindex $pin 1]
    set row [expr {$index % $rows}]
    set x [expr {max([lindex $pin 0] - [[$inst getMaster] getWidth] / 2, [lindex $next_x $row])}]
    set x [expr {$x / 54 * 54}]
    $inst setLocation $x [expr {$top - $row * $row_height}]
    $inst setPlacementStatus LOCKED
    lset next_x $row [expr {$x + [[$inst getMaster] getWidth]}]
    lappend copies $inst
    incr index
  }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_initial_place
foreach inst $copies {
  $inst setPlacementStatus PLACED
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
mend_port_buffers
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
