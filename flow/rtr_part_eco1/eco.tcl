source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SIGN-OFF TIMING OF THE START DATABASE
# Sign-off's extraction of the release layout is read for each corner, before the functional constraints,
# whose port budgets are taken from the registers' arrivals, and again after them.
proc read_signoff_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $::corner_tag $corner].spef
  }
}
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics
source $::env(ECO_TIMING_HOOK)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_stage 6_0_start

# START STATE
# Each net's pins with their cells' places, and each cell's master, to find what a round of edits changed.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]
}

proc snapshot {} {
  set ::net_state {}
  foreach net [[ord::get_db_block] getNets] {
    dict set ::net_state [$net getName] [net_pins $net]
  }
  set ::cell_state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cell_state [$inst getName] [[$inst getMaster] getName]
  }
}

# Cells of the snapshot keep their places: they are locked while new and resized cells are legalized.
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cell_state $name]
        && [dict get $::cell_state $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net whose pins changed or moved loses its wires, and the incremental global route guides it anew.
proc route_changed_nets {} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $::net_state $name] && [dict get $::net_state $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/6_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
  return $changed
}

snapshot
set start_cells $cell_state
remove_fillers
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTING_LAYER_ADJUSTMENT)
}
global_route -start_incremental

# SCAN ENABLE LEAVES
# A gate's test input joins the nearest net of the scan_en buffer tree that feeds cells other than buffers.
proc scan_enable_leaves {net} {
  set leaves {}
  set feeds_cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend leaves {*}[scan_enable_leaves [[$inst findITerm Y] getNet]]
    } else {
      set feeds_cells 1
    }
  }
  if {$feeds_cells} {
    lappend leaves $net
  }
  return $leaves
}
set scan_leaves [scan_enable_leaves [$block findNet scan_en]]

proc nearest_scan_leaf {x y} {
  set best NULL
  set best_distance inf
  foreach net $::scan_leaves {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$found && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# SRAM CLOCK GATES
# Every register file has both clocks gated, so its own buffer goes and each clock pin gets a gate on the
# buffer's input net, placed beside the pin on the side that the pin faces.
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set gate_width [$gate_master getWidth]
set new_cells {}
set removed_cells {}
set register_files [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
}]
foreach macro $register_files {
  set buffer [$block findInst clkbuf_sram_[$macro getName]]
  set clock [[$buffer findITerm A] getNet]
  set buffer_net [[$buffer findITerm Y] getNet]
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  set macro_box [$macro getBBox]
  lappend removed_cells [$buffer getName]
  odb::dbInst_destroy $buffer
  foreach {port clock_pin enable_pin} {read rclk ren_in write wclk wen_in} {
    set pin [$macro findITerm $clock_pin]
    lassign [$pin getAvgXY] found x y
    set gate [odb::dbInst_create $block $gate_master $prefix.u_${port}_gate.u_icg]
    set net [odb::dbNet_create $block $prefix.${port}_clock]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$gate findITerm GCLK] connect $net
    [$gate findITerm CLK] connect $clock
    [$gate findITerm ENA] connect [[$macro findITerm $enable_pin] getNet]
    [$gate findITerm SE] connect [nearest_scan_leaf $x $y]
    if {$x <= [$macro_box xMin]} {
      $gate setLocation [expr {$x - 2 * $dbu - $gate_width}] $y
    } else {
      $gate setLocation [expr {$x + 2 * $dbu}] $y
    }
    $gate setPlacementStatus PLACED
    lappend new_cells [$gate getName]
    puts "eco: [$gate getName] on [$clock getName], enable [[[$macro findITerm $enable_pin] getNet] getName]"
  }
  odb::dbNet_destroy $buffer_net
}
puts "eco: [llength $new_cells] clock gates for [llength $removed_cells] SRAM clock buffers"
set_dont_touch [get_cells $new_cells]
report_stage 6_1_gates

place_new_cells
set rerouted [route_changed_nets]

# TIMING REPAIR ON THE ROUTED GATES
# Repair waits for the gates' own wires, since the clock leaves that they join have no sign-off parasitics
# left. It adds cells and swaps thresholds, which keep a cell's outline, so that no cell of the release moves.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_2_route.spef
}
report_stage 6_2_route

snapshot
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence {buffer vt_swap}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_size_down
place_new_cells
incr rerouted [route_changed_nets]
write_db $results/6_3_repair.odb

# FILL
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/6_final_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CHANGES
set changes [open $reports/6_eco_changes.rpt w]
puts $changes "nets routed again $rerouted"
foreach name $removed_cells {
  puts $changes "removed $name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    puts $changes "added $name $master"
  } elseif {[dict get $start_cells $name] ne $master} {
    puts $changes "resized $name [dict get $start_cells $name] $master"
  }
}
close $changes

# DATABASE, DEF AND NETLIST
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
report_stage 6_final
report_key_paths 6_final
