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
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)

# REPAIR, PLACEMENT AND ROUTING
proc repair_round {name} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence {buffer vt_swap}
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN) \
    -match_cell_footprint {*}$::hold_repair_options
  set_dont_use $::env(HOLD_CELLS)
  legalize_new_cells
  set changed [destroy_changed_wires]
  puts "repair: $name, [llength $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/${name}_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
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
