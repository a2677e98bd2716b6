source [file dirname [info script]]/setup.tcl
read_stage 2_1_floorplan
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails on M1 and M2, M5 straps over the tile's own rows, and M6 and M7 over the whole tile;
# the M7 straps are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M7
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) \
  -offset $::env(M6_STRAP_OFFSET)
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(M7_STRAP_PITCH) -offset 2.16
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# The default via arrays between M6 and M7 stand closer than the V6 spacing rule allows.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS AND MEMORIES
# The partitions' grids end on M5 straps, which the tile's M6 straps cross; the memories' M4
# rails meet the tile's M5 straps.
define_pdn_grid -macro -cells rtr_part -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}
define_pdn_grid -macro -cells fakeram7_256x32 -name memories -voltage_domains CORE -halo {0.54 0.54}
add_pdn_connect -grid memories -layers {M4 M5}

# M6 BAND OVER THE KEEP-OUT
# The queue-depth hop from u_part2 to u_part1 crosses the keep-out on M6 alone. Over a band
# from the south edge only every fourth M6 strap pair is built: temporary M6 blockages cover the
# others while pdngen runs.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set band_x1 [expr {[ord::dbu_to_microns [$keepout xMin]] - $::env(M6_BAND_MARGIN)}]
set band_x2 [expr {[ord::dbu_to_microns [$keepout xMax]] + $::env(M6_BAND_MARGIN)}]
set covers {}
for {set pair 0} {$::env(M6_STRAP_OFFSET) + $pair * $::env(M6_STRAP_PITCH) < $::env(M6_BAND_HEIGHT)} {incr pair} {
  if {$pair % 4 == 0} continue
  set strap_y [expr {$::env(M6_STRAP_OFFSET) + $pair * $::env(M6_STRAP_PITCH)}]
  lappend covers [create_obstruction -layer M6 \
    -region [list $band_x1 [expr {$strap_y - 0.5}] $band_x2 [expr {$strap_y + 1.5}]]]
}

pdngen
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

write_db $build/2_floorplan.odb
