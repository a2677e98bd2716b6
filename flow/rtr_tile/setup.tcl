# SETTINGS
# The settings of config.mk win over the environment, which may hold the partition's.
set settings [open [file dirname [info script]]/config.mk]
foreach line [split [read $settings] \n] {
  if {[regexp {^([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $settings

set platform $::env(PLATFORM_DIR)
set build $::env(TILE_BUILD)
set hooks $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)
source $hooks/hold_options.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(PART_VIEWS)/rtr_part.lef

define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${kit_corner}_nldm] $family]
    }
  }
  # The memory has a typical view only; the constraints derate it.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $::env(PART_VIEWS)/rtr_part_${corner}.lib
}

# Every stage after the first starts from the previous stage's database.
proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(TILE_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  # Estimates follow the extraction rules, so that the tree is balanced and timing repaired on the
  # delays that the routed wires will have, clock trunks included.
  source $::platform/setRC.tcl
  set_extraction_rules_file $::platform/rcx_patterns.rules
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Small cells of the kit are barred for pin access, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Late clock arrival at the registers on port paths: their spread about the mean, which the
# specification holds to 30 ps at every corner. Scan and reset ports are left out.
proc report_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {[string match scan_* $name] || [string match *rst_n $name]} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $name } else { lappend outputs $name }
  }
  set ends [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
                   [get_fanin -to [get_ports $outputs] -startpoints_only]]
  set clock_pins [lsort -unique [lmap pin $ends {
    set inst [$pin instance]
    if {$inst eq "" || [get_property $inst is_macro]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq "" || ![get_property $clock_pin is_register_clock]} continue
    get_full_name $clock_pin
  }]]
  set arrivals [lmap pin $clock_pins { get_property [get_pins $pin] arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  puts [format "port registers: %d, late arrival mean %.1f ps, from %+.1f to %+.1f ps about it" \
    [llength $arrivals] $mean $early $late]
  return $mean
}

# Hold repair alone may use the kit's hold buffers, which are small cells: every input of the
# tile needs hold delay, and these give it with fewer cells than plain buffers.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::hold_repair_options
  set_dont_use $::env(HOLD_CELLS)
}

# The cell that drives a net, looked for behind buffers and inverters.
proc source_instance {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Every input drives one buffer alone, as sign-off asks, and repair can take such a buffer out
# (qd_valid lost its own in run 14). Those that lost it get one at the pin again.
proc mend_port_buffers {} {
  set mended 0
  foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} continue
    set box [[[ord::get_db_block] findBTerm [get_name $port]] getBBox]
    insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $::env(PORT_BUFFER) \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name port_buffer -net_name port_net
    incr mended
  }
  puts "input ports given their buffer again: $mended"
}
