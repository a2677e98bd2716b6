source $::env(FLOW_DIR)/rtr_tile/place.tcl

# BASE SCAN ORDER
# As in the shrunk partition, the chains are joined again in the base's order.
source $::env(FLOW_DIR)/common/revision.tcl
source $::env(BASE_TABLE)
restitch_chains $block $base_chains
estimate_parasitics -placement
repair_design
mend_port_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build/3_place.odb
write_def $build/3_place.def
