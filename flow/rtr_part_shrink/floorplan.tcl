source $::env(FLOW_DIR)/common/revision.tcl
source $::env(BASE_TABLE)

# SHRUNK CORE
# The base's floorplan runs with the base's width and the core lower by the shrink. Its check that
# every macro lies below the shrunk north edge then holds for the new core itself.
set shrink_rows $::env(SHRINK_ROWS)
set ::env(CORE_SITES) $base_core_sites
set ::env(CORE_ROWS) [expr {$::env(CORE_ROWS) - $shrink_rows}]
set ::env(SHRINK_ROWS) 0
source $::env(FLOW_DIR)/rtr_part/floorplan.tcl

# BASE PINS AND MACROS
set shrink [expr {$shrink_rows * [$site getHeight]}]
check_outline $block $base_die $shrink
check_macros $block $base_macros
restore_pins $block $base_pins $base_die

write_db $results/2_1_floorplan.odb
