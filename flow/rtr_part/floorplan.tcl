source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/rtr_part/scan.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SCAN FLOPS
# Flops become scan flops before the core is sized, so that their area counts.
replace_scan_flops $block

# CORE SIZE
# The height is fixed by the shrink; the width follows from the cell area, its expected growth and
# the target utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The macro rows and their channels set a least width, whatever the cell area.
set bank_master [$db findMaster fakeregfile_128x64]
set route_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set route_width [expr {[$route_master getWidth] / double($dbu)}]
set route_height [expr {[$route_master getHeight] / double($dbu)}]
set channel $::env(PIN_CHANNEL)
set least_width [expr {4 * $bank_width + 2 * $channel + $::env(MIDDLE_CHANNEL) + 2 * $route_width + $channel}]

set core_rows $::env(CORE_ROWS)
set core_height [expr {$core_rows * $row_height}]
if {$::env(CORE_SITES) ne ""} {
  set core_sites $::env(CORE_SITES)
} else {
  set needed [expr {($cell_area * $::env(CORE_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set width [expr {max($needed / $core_height, $least_width)}]
  set core_sites [expr {int(ceil($width / $site_width / 20.0)) * 20}]
}
set core_width [expr {$core_sites * $site_width}]
set margin $::env(CORE_MARGIN)
puts [format "core %d sites x %d rows = %.2f x %.2f um; cells %.0f um2, macros %.0f um2" \
  $core_sites $core_rows $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
load_constraints

# MACROS
# Coordinates below count from the core's lower left corner.
proc macros_matching {block pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count macros matching $pattern, found [llength $found]"
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {$block findInst $name}]
}

# The pin edge of each macro goes onto the 48 nm grid of M4 and M5. Off it by 8 nm, the router reached
# the pins of a west-facing bank through the macro's own supply bars.
proc place_in_core {inst x y orientation} {
  global margin dbu core_width
  set pitch 48
  set width [[$inst getMaster] getWidth]
  set flip [expr {$orientation eq "MY" ? $width : 0}]
  set pin_edge [expr {round(($x + $margin) * $dbu) + $flip}]
  set pin_edge [expr {($pin_edge + $pitch / 2) / $pitch * $pitch}]

  # A macro against the core's edge goes one pitch back inside where the rounding took it out.
  if {$pin_edge - $flip < round($margin * $dbu)} {
    incr pin_edge $pitch
  }
  if {$pin_edge - $flip + $width > round(($margin + $core_width) * $dbu)} {
    incr pin_edge -$pitch
  }
  set left [expr {($pin_edge - $flip) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $left [expr {$y + $margin}]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set south_band $::env(SOUTH_BAND)

# Flowlet banks: two rows of two mirrored pairs in the west half. Each pair faces a shared pin channel
# that holds its part of the bank mux; the pairs stand back to back. Nothing routes east-west over a
# macro below M6, so the rows stand apart by a routing channel for the traffic of the western pin channel.
set banks [macros_matching $block $::env(FLOWLET_MACROS) 8]
set pair_width [expr {2 * $bank_width + $channel}]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set y [expr {$south_band + $row * ($bank_height + $::env(BANK_ROW_GAP))}]
  if {$index % 2 == 0} {
    place_in_core $bank [expr {$pair * $pair_width}] $y MY
  } else {
    place_in_core $bank [expr {$pair * $pair_width + $bank_width + $channel}] $y R0
  }
}

# Replica pair on the south of the east half, route pair above it. Each pair is mirrored about one
# pin channel, and both channels line up into one corridor from the south band to the north. The
# replica byte joins the queue depth in the south band's adders, late in the cycle of stage 5.
set corridor [expr {$core_width - $route_width - $channel}]
set replicas [macros_matching $block $::env(REPLICA_MACROS) 2]
place_in_core [lindex $replicas 0] [expr {$corridor - $bank_width}] $south_band MY
place_in_core [lindex $replicas 1] [expr {$corridor + $channel}] $south_band R0

set routes [macros_matching $block $::env(ROUTE_MACROS) 2]
set route_y [expr {$south_band + $bank_height + $::env(MACRO_GAP)}]
place_in_core [lindex $routes 0] [expr {$corridor - $route_width}] $route_y MY
place_in_core [lindex $routes 1] [expr {$corridor + $channel}] $route_y R0

# The M5 tracks just inside a macro's pin edge stay free of wire. Through them the router reached the
# pins of the west-facing banks with M4 stubs over the macro, which cross its own supply bars.
set m5 [[$db getTech] findLayer M5]
foreach inst [concat $banks $routes $replicas] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set inner [expr {[$box xMax] - 250}]
    set outer [expr {[$box xMax] - 30}]
  } else {
    set inner [expr {[$box xMin] + 30}]
    set outer [expr {[$box xMin] + 250}]
  }
  odb::dbObstruction_create $block $m5 [expr {min($inner, $outer)}] [$box yMin] [expr {max($inner, $outer)}] [$box yMax]
}

# Every macro lies below the shrunk north edge, so both revisions share the macro places.
set shrunk_top [expr {($core_rows - $::env(SHRINK_ROWS)) * $row_height + $margin}]
foreach inst [concat $banks $routes $replicas] {
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  if {$top > $shrunk_top} {
    error "[$inst getName] reaches y = $top, above the shrunk north edge at $shrunk_top"
  }
}

# PINS
# South edge, west to east: scan, ring output, descriptor, time and control, queue depth around the clock,
# ring input.
set die_width [expr {$core_width + 2 * $margin}]
proc span {from to} {
  global die_width
  format "%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[span 0.01 0.04]
set_io_pin_constraint -pin_names [get_ports {ring_out_*}] -region bottom:[span 0.04 0.12]
set_io_pin_constraint -pin_names [get_ports {desc_*}] -region bottom:[span 0.12 0.38]
set_io_pin_constraint -pin_names [get_ports {time_now* part_id* rst_n}] -region bottom:[span 0.38 0.45]
set_io_pin_constraint -pin_names [get_ports {qd_depth*}] -region bottom:[span 0.45 0.90]
set_io_pin_constraint -pin_names [get_ports {ring_in_*}] -region bottom:[span 0.90 0.99]

# The clock enters at the middle of the south edge.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# North edge: decision link in bit order, kept through the shrink.
set decision_ports [concat [get_ports dec_valid] [get_ports dec_ready]]
for {set bit 0} {$bit < 96} {incr bit} {
  lappend decision_ports [get_ports "dec_data\[$bit\]"]
}
set_io_pin_constraint -pin_names $decision_ports -region top:[span 0.15 0.85] -group -order

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# RELEASED PINS
# A later release in the same outline takes a released layout's pins, and holds its outline and macro places
# to that layout's (RELEASED_TABLE, written by flow/common/base_table.tcl from the layout's DEF).
if {[info exists ::env(RELEASED_TABLE)] && $::env(RELEASED_TABLE) ne ""} {
  source $::env(FLOW_DIR)/common/revision.tcl
  source $::env(RELEASED_TABLE)
  check_outline $block $base_die 0
  check_macros $block $base_macros
  restore_pins $block $base_pins $base_die
}

write_db $results/2_1_floorplan.odb
