source $::env(FLOW_DIR)/rtr_part/setup.tcl
read_db $results/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, and M5 straps over the whole core, the SRAMs included.
# The M5 straps are the block's supply pins; the top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset [expr {$::env(PDN_STRAP_PITCH) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# SRAM supply pins are M4 bars across the whole macro; the core's M5 straps drop onto them.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x64} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results/2_floorplan.odb
