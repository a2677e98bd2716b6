source $::env(FLOW_DIR)/rtr_part/setup.tcl
read_db $results/6_final.odb
set views $results/views
file mkdir $views
set corner [lindex $::env(CORNERS) 0]

# TIMING VIEW
# One corner in the session, the tool's own timing aims left off, and constraints without driving cells,
# so that the view holds this corner's own arcs alone.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $results/6_final.spef $views/$design.spef
}
