# LAST REPAIR ON SIGN-OFF'S EXTRACTION
# The flow's routed and filled tile is timed on the parasitics that the sign-off command extracted from it,
# with the functional mode's constraints and the router's sign-off aim off, and the partitions timed by the
# views of release 1.2's partition. Setup is repaired by buffers and threshold swaps where it misses, with no
# margin (REPAIR_SETUP_MARGIN; the tile's stages keep 20 ps, which on this reading reworked 634 nets and left
# the router 1,768 violations), and hold to the margin (REPAIR_HOLD_MARGIN, in ps) at the ends that miss it. New and resized cells are legalized around the
# locked layout, and the nets whose pins changed are routed again. A second round follows where the routed
# result still misses.
source $::env(FLOW_DIR)/rtr_tile/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/report.tcl
set reports $build/reports
file mkdir $reports $build/views

set corners {ss ff}
set corner_tag {ss SS ff FF}
read_db $::env(REPAIR_START_DB)
set block [ord::get_db_block]
read_signoff_parasitics $::env(REPAIR_SPEF_DIR)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(REPAIR_SPEF_DIR)
source $::env(REPAIR_TIMING_HOOK)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_stage 6_0_start

record_start_state
set start_pins $::eco_start_pins

# SLEW
# A buffer whose loads break the library's slew limit on sign-off's parasitics takes the next stronger buffer of
# its threshold, and its nets are routed again. On the first base tile of release 1.2 one of the global route
# stage's slew buffers, a BUFx4, drove 52 loads at 0.344 ns against the limit of 0.32 at SS.
proc slew_nets {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_count 10000 -violators }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set object [get_pins -quiet $pin]
    if {$object ne ""} {
      lappend nets [get_full_name [get_nets -of_objects $object]]
    }
  }
  lsort -unique $nets
}
set stronger {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f}
set slew_nets {}
foreach name [slew_nets] {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt] || ![dict exists $stronger $size]} {
    puts "repair: slew on $name, driven by [$driver getName] ($master), left to sign-off"
    continue
  }
  set new [dict get $stronger $size]_ASAP7_75t_$vt
  replace_cell [$driver getName] $new
  lappend slew_nets [[$driver findITerm A] getNet] $net
  puts "repair: slew on $name, [$driver getName] from $master to $new"
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)

# REPAIR, PLACEMENT AND ROUTING
# The signal nets that the markers of a detailed route report name. Clock nets keep their wires: routed again,
# they moved the shrunk tile's clock arrivals and left hold at FF -19.2 ps (TNS -4,359 ps) on 1,410 rerouted
# nets.
proc drc_marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![string match *srcs:* $line]} continue
    foreach word [lrange [split [string trim $line]] 1 end] {
      if {![string match net:* $word]} continue
      set name [string range $word 4 end]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# PINS CROSSED ON M1
# The shrunk tile's first layout had one V0.M1.AUX.3 marker at sign-off (a V0 not as wide as its M1): the tile's
# route took a net to a hold buffer's input through two VIA12s, one below and one above the pin's horizontal M1
# bar, and the M1 between them widened the metal over the cell's V0 under the bar. The nets whose M1 crosses
# one of their own pins' horizontal bars so (REPAIR_CROSSING_NETS, from flow/common/pin_crossings.py: 23 on that
# tile, 13 on the base tile) lose their wires in the first round and are routed again, and in every route of
# this repair and its mends the vias onto the cells' M1 pins stay inside the pins where they can.
set ::via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
set ::route_mend_args $::via_in_pin
set ::crossing_nets {}
set channel [open $::env(REPAIR_CROSSING_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "repair: net $name of the pin crossings not in the design"
  }
  lappend ::crossing_nets $net
}
close $channel
puts "repair: [llength $::crossing_nets] nets that cross their own pins on M1 to route again"

# NETS lose their wires and are routed again, with the router's markers in the round's report; returns
# their names.
proc route_again {name nets {bottom M1}} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/${name}_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) {*}$::via_in_pin
  return [lmap net $nets { $net getName }]
}

# The nets whose M1 crosses one of their own pins' bars in the design as it stands, by the same script as
# the routed tile's list, on a DEF written beside the round's reports and removed after.
proc crossing_nets {file} {
  write_def $file.def
  puts [exec python3 $::env(FLOW_DIR)/common/pin_crossings.py $file.def $file.txt {*}$::env(REPAIR_CELL_LEFS)]
  file delete $file.def
  set nets {}
  set channel [open $file.txt]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "repair: net $name of the pin crossings not in the design"
    }
    lappend nets $net
  }
  close $channel
  return $nets
}

# The nets among those that cross their own pins whose crossing M1 lies over a V0 of the cell under the bar
# (flow/common/v0_crossings.py, with the kit's cell GDS), read on a DEF written beside the round's reports.
proc crossings_over_v0 {file} {
  write_def $file.def
  set text [exec $::env(REPAIR_KLAYOUT_PYTHON) $::env(FLOW_DIR)/common/v0_crossings.py $file.def \
    {*}$::env(REPAIR_CELL_LEFS) -- {*}$::env(REPAIR_CELL_GDS)]
  file delete $file.def
  puts $text
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) at \S+ \(.*\): over V0$} $line -> name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "repair: net $name of the crossings over a V0 not in the design"
    }
    lappend nets $net
  }
  return [lsort -unique $nets]
}

# Markers that a route leaves are mended by the router's own command (tools/hooks/route_mend.tcl), as the
# tile's routing stage mends its own; the first shrunk tile kept 6 at one crowded spot after two passes, and
# 2 after one mend. Where markers remain, the nets that the last route's markers name are routed again and
# mended, up to three times, and the run stops if any remain. (drt::check_drc's report named none of them
# when read back at once.) Returns the names of the nets routed again.
proc mend_markers {name} {
  set changed {}
  for {set mend 1} {1} {incr mend} {
    source $::hooks/route_mend.tcl
    if {$::route_markers_left == 0} {
      break
    }
    if {$mend == 3} {
      error "repair: $name, $::route_markers_left router markers left after three mends"
    }
    set marked [drc_marker_nets $::reports/${name}_drc.rpt]
    puts "repair: $name, [llength $marked] nets named by the remaining markers routed again, mend $mend"
    lappend changed {*}[route_again $name $marked]
  }
  return $changed
}

proc repair_round {name} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence {buffer vt_swap}
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN) \
    -match_cell_footprint {*}$::hold_repair_options
  set_dont_use $::env(HOLD_CELLS)
  legalize_new_cells
  set changed [destroy_changed_wires]
  foreach net $::slew_nets {
    if {[$net getName] ni $changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed [$net getName]
    }
  }
  set ::slew_nets {}
  foreach net $::crossing_nets {
    if {[$net getName] ni $changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed [$net getName]
    }
  }
  set ::crossing_nets {}
  puts "repair: $name, [llength $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/${name}_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) {*}$::via_in_pin
  # The tile routes on M1, so a new cell can stand under another net's M1 wire, which the incremental route
  # leaves in place: the first base tile of release 1.2 ended with 1,275 M1 spacing markers against the new
  # hold cells. The nets that the markers name lose their wires and are routed again, up to twice.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set marked [drc_marker_nets $::reports/${name}_drc.rpt]
    if {![llength $marked]} {
      break
    }
    puts "repair: $name, [llength $marked] nets named by the router's markers routed again, pass $pass"
    lappend changed {*}[route_again $name $marked]
  }
  # Markers that the passes leave are mended (mend_markers).
  lappend changed {*}[mend_markers $name]
  # The routes of the round can leave or make crossings of pins on M1 where a via could not stay inside its
  # pin: on the first base tile 13 crossings before the round and 4 after it, on the shrunk tile 23 and 3.
  # They are listed in the round's reports and named in the log. (Routing those nets once more with another
  # seed of the router left three of them open on the base tile, which three mends did not close.)
  set left [crossing_nets $::reports/${name}_crossings]
  puts "repair: $name, [llength $left] nets cross their own pins on M1 after the round: [lmap net $left { $net getName }]"
  # A crossing left over a V0 is the pattern of a V0.M1.AUX.3 marker: the first shrunk tile of release 1.3 kept
  # two after the round, and sign-off's DRC found one of them. Those nets are routed once more with M1 closed to
  # wires, so that they reach their pins by vias alone, and the run stops if such a crossing remains.
  set over [crossings_over_v0 $::reports/${name}_v0]
  if {[llength $over]} {
    puts "repair: $name, [llength $over] nets cross their own pins over a V0, routed again above M1: [lmap net $over { $net getName }]"
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    lappend changed {*}[route_again ${name}_v0 $over M2]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    lappend changed {*}[mend_markers ${name}_v0]
    set left [crossing_nets $::reports/${name}_crossings]
    puts "repair: $name, [llength $left] nets cross their own pins on M1 after the second route: [lmap net $left { $net getName }]"
    set over [crossings_over_v0 $::reports/${name}_v0]
    if {[llength $over]} {
      error "repair: $name, crossings over a V0 left on [lmap net $over { $net getName }]"
    }
  }
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  return $changed
}

# The flow's extraction times the nets that were routed again, and sign-off's every other net.
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/views/rtr_tile.spef
  set taken_out [lmap name $::rerouted {
    if {![dict exists $::start_pins $name]} continue
    set name
  }]
  puts "repair: [llength $::rerouted] nets on the flow's extraction, [llength $taken_out] of them taken out of sign-off's"
  read_merged_parasitics $::build/views/rtr_tile.spef $::env(REPAIR_SPEF_DIR) $taken_out $::build/parasitics
}

set rerouted [repair_round 6_1_repair]
read_routed_parasitics
report_stage 6_1_repair
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
  record_start_state
  remove_fillers
  set rerouted [lsort -unique [concat $rerouted [repair_round 6_2_repair]]]
  read_routed_parasitics
  report_stage 6_2_repair
}
set ::eco_start_pins $start_pins
write_changes $reports/6_repair_changes.rpt {}

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/views/rtr_tile.v
write_sdc $build/views/rtr_tile.sdc

# REPORTS
report_stage 6_final
report_clock_skew
report_port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
