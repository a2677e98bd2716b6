source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/rtr_part/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $results/2_floorplan.odb
load_constraints
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
# Chains follow the first placement.
stitch_scan_chains $block 4

# PORT BUFFERS
# Every switching port meets a buffer of its own, which sign-off asks of a block. They come after the
# stitch so that the scan ports get theirs too, and the next placement puts them in.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# PLACEMENT OF THE NEW CELLS
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
write_db $results/3_1_gpl.odb
write_def $results/3_1_gpl.def
estimate_parasitics -placement
report_stage 3_1_gpl

# DESIGN REPAIR
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_key_paths 3_place
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
