source $::env(FLOW_DIR)/rtr_part/place.tcl

# BASE SCAN ORDER
# The base's placement stitches the chains by location. They are joined again in the base's order, so
# that the netlist keeps the base's scan paths register for register and the base's test patterns
# hold. Repair and legalization then take in the new scan wires.
source $::env(FLOW_DIR)/common/revision.tcl
source $::env(BASE_TABLE)
restitch_chains $block $base_chains
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_key_paths 3_place
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
