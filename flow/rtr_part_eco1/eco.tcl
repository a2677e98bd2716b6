source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SIGN-OFF TIMING OF THE START DATABASE
# Sign-off's extraction of the release layout is read for each corner, before the functional constraints,
# whose port budgets are taken from the registers' arrivals, and again after them.
read_signoff_parasitics $::env(ECO_SPEF_DIR)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(ECO_SPEF_DIR)
source $::env(ECO_TIMING_HOOK)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_stage 6_0_start

record_start_state
set start_pins $::eco_start_pins
set start_cells $::eco_start_cells
remove_fillers
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTING_LAYER_ADJUSTMENT)
}
global_route -start_incremental

# SRAM CLOCK GATES
# Every register file has both clocks gated, so its own buffer goes and each clock pin gets a gate on the
# buffer's input net, placed beside the pin on the side that the pin faces.
set scan_leaves [scan_enable_leaves [$block findNet scan_en]]
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set gate_width [$gate_master getWidth]
set new_cells {}
set removed_cells {}
set removed_nets {}
set gated_pins {}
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
  lappend removed_nets [$buffer_net getName]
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
    [$gate findITerm SE] connect [nearest_net $scan_leaves $x $y]
    if {$x <= [$macro_box xMin]} {
      $gate setLocation [expr {$x - 2 * $dbu - $gate_width}] $y
    } else {
      $gate setLocation [expr {$x + 2 * $dbu}] $y
    }
    $gate setPlacementStatus PLACED
    lappend new_cells [$gate getName]
    lappend gated_pins [list $gate $pin [$macro findITerm $enable_pin]]
    puts "eco: [$gate getName] on [$clock getName], enable [[[$macro findITerm $enable_pin] getNet] getName]"
  }
  odb::dbNet_destroy $buffer_net
}
puts "eco: [llength $new_cells] clock gates for [llength $removed_cells] SRAM clock buffers"

# SHARED CLOCK LEAF
# Where one leaf of the tree carries the gates of a whole bank row, a copy of its buffer on the same input
# takes those gates, so that each net keeps about the load of release 1.0. The copy stands at the middle
# of the gates' clock pins.
foreach net_name $::env(ECO_CLOCK_CLONE_NETS) {
  set leaf [$block findNet $net_name]
  set driver [[$leaf getFirstOutput] getInst]
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_sram]
  set clone_net [odb::dbNet_create $block ${net_name}_sram]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  set moved {}
  foreach iterm [$leaf getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ECO_GATE_CELL)} {
      lappend moved $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  lappend new_cells [$clone getName]
  puts "eco: [$clone getName] ([[$clone getMaster] getName]) on [[[$driver findITerm A] getNet] getName] takes\
    [llength $moved] gate clocks off $net_name"
}
set_dont_touch [get_cells $new_cells]
report_stage 6_1_gates

# PLACEMENT AND ROUTING
# New and resized cells are legalized around the locked release, and every net whose pins changed or moved
# loses its wires and is routed again by the incremental global route and the detailed router.
proc route_changed_nets {} {
  legalize_new_cells
  set changed [destroy_changed_wires]
  puts "eco: [llength $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/6_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
  return $changed
}
set rerouted [route_changed_nets]

# TIMING ON ROUTED WIRES
# The flow's extraction times the nets that were routed again, and sign-off's extraction of the start
# every other net. The removed buffers' nets leave sign-off's files too.
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  set taken_out [concat $::removed_nets [lmap net $::rerouted {
    expr {[dict exists $::start_pins $net] ? $net : [continue]}
  }]]
  set signal_nets [llength [lmap net [[ord::get_db_block] getNets] { expr {[$net isSpecial] ? [continue] : 1} }]]
  puts "eco: $name parasitics: [llength $::rerouted] nets from the flow's extraction\
    ([expr {[llength $::rerouted] - [llength $taken_out] + [llength $::removed_nets]}] of them new),\
    [expr {$signal_nets - [llength $::rerouted]}] from sign-off's, [llength $taken_out] taken out of sign-off's files"
  read_merged_parasitics $::results/$name.spef $::env(ECO_SPEF_DIR) $taken_out $::results/parasitics
}
read_routed_parasitics 6_2_route
report_stage 6_2_route

# TIMING REPAIR
# Repair waits for the gates' own wires, since the clock leaves that they join have no sign-off parasitics
# left. It adds cells and swaps thresholds, which keep a cell's outline, so that no cell of the release moves.
record_start_state
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence {buffer vt_swap}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_size_down
set rerouted [lsort -unique [concat $rerouted [route_changed_nets]]]
set ::eco_start_pins $start_pins
set ::eco_start_cells $start_cells
read_routed_parasitics 6_3_repair
report_stage 6_3_repair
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
foreach gated $gated_pins {
  check_clock_gate {*}$gated
}

# CHANGES
write_changes $reports/6_eco_changes.rpt $removed_cells
set channel [open $reports/6_eco_changes.rpt a]
puts $channel "nets routed again [llength $rerouted]"
close $channel
set channel [open $reports/6_eco_nets.rpt w]
puts $channel [join $rerouted \n]
close $channel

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
