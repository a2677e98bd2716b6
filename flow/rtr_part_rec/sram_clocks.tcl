# SRAM clock table of a partition layout (flow/rtr_part_eco1/sram_clocks.tcl), with one more row: the mean
# and the spread of the late arrival of every register clock pin on the free-running clock, against which
# the recovery layout's SRAM clocks are set beside release 1.0's.
source $::env(FLOW_DIR)/rtr_part_eco1/sram_clocks.tcl

set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "sram clocks: no register clock pin"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set table [open $::env(CLOCK_TABLE) a]
puts $table [join [list $corner registers mean [format %.1f $mean] \
  [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] registers -] \t]
close $table
