source $::env(FLOW_DIR)/common/revision.tcl
source $::env(BASE_TABLE)

# SHRUNK OUTLINE
# The base's floorplan runs on the shrunk partition, whose lower height brings the north edge down by
# the shrink. It then places the east pins under that lower edge, so every south, east and west pin
# is put back at the base's place below.
source $::env(FLOW_DIR)/rtr_tile/floorplan.tcl

# BASE PINS AND MACROS
set shrink [ord::microns_to_dbu $shrink_strip]
check_outline $block $base_die $shrink
check_macros $block $base_macros
restore_pins $block $base_pins $base_die

write_db $build/2_1_floorplan.odb
