source $::env(FLOW_DIR)/rtr_tile/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/report.tcl
set reports $build/reports
file mkdir $reports $build/views

# PARTITION ABSTRACT
# read_db brings the abstract that the release was laid out with, so the ECO partition's LEF must
# carry exactly its pins, outline and obstructions; the tile's wires then meet the new partition as
# they met the release's.
proc lef_sections {file} {
  set channel [open $file]
  set sections {}
  set key ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^  SIZE } $line]} {
      dict set sections SIZE $line
    } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
      set key PIN:$name
    } elseif {$line eq "  OBS"} {
      set key OBS
    }
    if {$key ne ""} {
      dict append sections $key $line\n
    }
    if {[regexp {^  END } $line] || $line eq "  END"} {
      set key ""
    }
  }
  close $channel
  return $sections
}
set release_abstract [lef_sections $::env(ECO_START_PART_LEF)]
set eco_abstract [lef_sections $::env(PART_VIEWS)/rtr_part.lef]
set differences [lsort -unique [concat \
  [lmap key [dict keys $release_abstract] {
    if {[dict exists $eco_abstract $key] && [dict get $eco_abstract $key] eq [dict get $release_abstract $key]} continue
    set key
  }] \
  [lmap key [dict keys $eco_abstract] { if {[dict exists $release_abstract $key]} continue; set key }]]]
set pin_count [llength [lsearch -all [dict keys $eco_abstract] PIN:*]]
if {[llength $differences]} {
  error "partition abstract: $::env(PART_VIEWS)/rtr_part.lef differs from $::env(ECO_START_PART_LEF) in [join $differences {, }]"
}
puts "partition abstract: $pin_count pins, outline and obstructions of $::env(PART_VIEWS)/rtr_part.lef identical to $::env(ECO_START_PART_LEF)"

# SIGN-OFF TIMING OF THE START DATABASE
# Sign-off's extraction is read before the functional constraints, whose port budgets are taken from the
# registers' arrivals, and again after them. The partitions are timed by the ECO partition's views.
set corners {ss ff}
set corner_tag {ss SS ff FF}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_signoff_parasitics $::env(ECO_SPEF_DIR)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(ECO_SPEF_DIR)
source $::env(ECO_TIMING_HOOK)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold at the partitions' pins, where the ECO partition's views move the boundary.
proc report_partition_hold {name} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == rtr_part"] -filter "direction == input"]
  tee -file $::reports/${name}_partition_hold.rpt -quiet \
    [list report_checks -path_delay min -corner ff -to $pins -group_path_count 10 -format end]
  set worst [lindex [find_timing_paths -path_delay min -corner ff -to $pins] 0]
  puts [format "%s: hold at the partitions' inputs WNS %.1f ps (ff), %s" $name \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
report_stage 6_0_start
report_partition_hold 6_0_start

record_start_state
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)
global_route -start_incremental

# MASTER TABLE CLOCK GATES
# Each master table macro loses its clock buffer. A gate takes the buffer's input, the macro's chip
# enable and the nearest scan_en leaf, and drives the clock pin from the buffer's place to the pin's left.
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set gate_width [$gate_master getWidth]
set scan_leaves [scan_enable_leaves [$block findNet scan_en]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_cells {}
set removed_cells {}
set removed_nets {}
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set inst
}]
foreach macro $macros {
  set pin [$macro findITerm clk]
  set buffer_net [$pin getNet]
  set buffer [[$buffer_net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "[$macro getName]/clk is driven by [$buffer getName], not by a clock buffer"
  }
  set clock [[$buffer findITerm A] getNet]
  set enable [[$macro findITerm ce_in] getNet]
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  lassign [$pin getAvgXY] found x y
  lappend removed_cells "[$buffer getName] [[$buffer getMaster] getName]"
  lappend removed_nets [$buffer_net getName]
  odb::dbInst_destroy $buffer

  set gate [odb::dbInst_create $block $gate_master $prefix.u_clock_gate.u_icg]
  set net [odb::dbNet_create $block $prefix.macro_clock]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  odb::dbNet_destroy $buffer_net
  [$gate findITerm GCLK] connect $net
  [$gate findITerm CLK] connect $clock
  [$gate findITerm ENA] connect $enable
  set scan_leaf [nearest_net $scan_leaves $x $y]
  [$gate findITerm SE] connect $scan_leaf
  $gate setLocation [expr {$x - $gate_width - 2 * $dbu}] [expr {$y / $row_height * $row_height}]
  $gate setPlacementStatus PLACED
  lappend new_cells [$gate getName]
  puts "eco: [$gate getName] ([$gate_master getName]) on [$clock getName], enable [$enable getName], test enable [$scan_leaf getName]"
}
puts "eco: [llength $new_cells] clock gates for [llength $removed_cells] SRAM clock buffers"
set_dont_touch [get_cells $new_cells]
report_stage 6_1_gates
report_partition_hold 6_1_gates

# TIMING REPAIR
# Buffers and threshold swaps only, which keep every cell of the release where it stands.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence {buffer vt_swap}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -match_cell_footprint {*}$::hold_repair_options
set_dont_use $::env(HOLD_CELLS)
report_stage 6_2_repair
report_partition_hold 6_2_repair

# PLACEMENT AND ROUTING
# New cells are legalized around the locked release, and every net whose pins changed is routed again.
proc route_changed_nets {name} {
  legalize_new_cells
  set changed [destroy_changed_wires]
  puts "eco: [llength $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/${name}_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  return $changed
}
set rerouted [route_changed_nets 6_3_route]

# TIMING ON ROUTED WIRES
# The flow's extraction times the nets that were routed again, and sign-off's extraction of the start
# every other net. The removed buffers' nets leave sign-off's files too.
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/views/rtr_tile.spef
  set unchanged [concat $::removed_nets [lmap name $::rerouted {
    if {![dict exists $::eco_start_pins $name]} continue
    set name
  }]]
  puts "eco: [llength $::rerouted] nets on the flow's extraction, [llength $unchanged] of them taken out of sign-off's"
  read_merged_parasitics $::build/views/rtr_tile.spef $::env(ECO_SPEF_DIR) $unchanged $::build/parasitics
}
read_routed_parasitics
report_stage 6_4_routed
report_partition_hold 6_4_routed

# One more round where the reroute left a miss: repair, legalize and route those nets again.
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence {buffer vt_swap}
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -match_cell_footprint {*}$::hold_repair_options
  set_dont_use $::env(HOLD_CELLS)
  set rerouted [lsort -unique [concat $rerouted [route_changed_nets 6_5_route]]]
  read_routed_parasitics
  report_stage 6_5_routed
  report_partition_hold 6_5_routed
}

# GATE CONNECTIONS
foreach macro $macros {
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  check_clock_gate [$block findInst $prefix.u_clock_gate.u_icg] [$macro findITerm clk] [$macro findITerm ce_in]
}

# CHANGES
write_changes $reports/6_eco_changes.rpt $removed_cells
set channel [open $reports/6_eco_nets.rpt w]
puts $channel [join $rerouted \n]
close $channel

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/views/rtr_tile.v
write_sdc $build/views/rtr_tile.sdc

# REPORTS
report_stage 6_final
report_partition_hold 6_final
report_clock_skew
report_port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
