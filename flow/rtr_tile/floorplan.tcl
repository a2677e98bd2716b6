source [file dirname [info script]]/setup.tcl

read_verilog $::env(TILE_NETLIST)
link_design rtr_tile
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Places of blocks are kept on a common step of the row and of the M3 to M5 tracks,
# so that the partitions' pins and rows line up with the tile's.
set step_x 0.432
set step_y 2.16
proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# OUTLINE
set part_master [[ord::get_db] findMaster rtr_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_part"} continue
  $inst getName
}]]

set row_height 0.27
set shrink_strip [expr {$::env(SHRINK_ROWS) * $row_height}]
set part_y [snap $::env(SPINE) $step_y]
set part_x {}
set x [snap $::env(WEST_MARGIN) $step_x]
foreach name $partitions {
  lappend part_x $x
  set x [snap [expr {$x + $part_width + $::env(CHANNEL)}] $step_x]
}
set column_x $x
set die_width [snap [expr {$column_x + $::env(EAST_COLUMN)}] $step_x]
set die_height [snap [expr {$part_y + $part_height + $::env(NORTH_STRIP)}] $row_height]
set margin_x 0.432
set margin_y 0.54

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
foreach name $partitions x $part_x {
  place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# MASTER CONGESTION TABLE
# The memories stand one above the other in the column, pins facing west to the update logic and
# the ring master, with a strip for the port registers between them and the east pins. The spine
# under them stays free for the buses that turn west.
set memories [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  $inst getName
}]]
set memory_y [snap [expr {$part_y + 2.0}] $step_y]
foreach name $memories {
  set inst [$block findInst $name]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set memory_x [snap [expr {$die_width - $margin_x - $::env(EAST_PIN_STRIP) - $width}] $step_x]
  place_macro -macro_name $name -location [list $memory_x $memory_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set memory_y [snap [expr {$memory_y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + 2.0}] $step_y]
}

# SHRINK AND CHANNEL LIMITS
# The shrunk revision keeps every macro place, so the memories must lie below its north edge,
# and the partitions' places give the channels.
set shrunk_north [expr {$die_height - $margin_y - $shrink_strip}]
foreach name $memories {
  set top [ord::dbu_to_microns [[[$block findInst $name] getBBox] yMax]]
  if {$top > $shrunk_north} {
    error "$name reaches [format %.2f $top] um, above the shrunk north edge at [format %.2f $shrunk_north] um"
  }
}
foreach west [lrange $part_x 0 end-1] east [lrange $part_x 1 end] {
  set channel [expr {$east - $west - $part_width}]
  if {$channel > 12.0 || $channel < $::env(CHANNEL)} {
    error "channel of [format %.2f $channel] um between partitions, outside $::env(CHANNEL) to 12 um"
  }
}
puts [format "tile %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um, shrunk north edge %.2f um" \
  $die_width $die_height $part_width $part_height [expr {[lindex $part_x 1] - [lindex $part_x 0] - $part_width}] $shrunk_north]

# MONITOR KEEP-OUT
# It takes no cells and no wires below M6: its rows are cut, and M1 to M5 are blocked over it.
set part1_east [expr {[lindex $part_x 1] + $part_width}]
set keepout_centre [expr {($part1_east + [lindex $part_x 2]) / 2.0}]
set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set keepout [list [expr {$keepout_centre - $half}] [expr {$part_y / 2.0 - $half}] \
                  [expr {$keepout_centre + $half}] [expr {$part_y / 2.0 + $half}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout -layer $layer
}

set keepout_dbu [lmap value $keepout { ord::microns_to_dbu $value }]
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x1 - $row_x) / $site_width}]
  set east_x [expr {$row_x + int(ceil(double($keepout_x2 - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# ROWS AND TAPS
set halo $::env(MACRO_ROWS_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# South and north pins stand right under and over the partition pins that they feed, so each
# port register sits on a straight line between them. East and west pins stay below the north
# strip that the shrink takes away.
set pin_layer_ns M5
set pin_layer_ew M4
foreach name $partitions port {0 1 2 3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![regexp {^(desc|dec)_(.*)$} [[$iterm getMTerm] getName] -> link field]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$link eq "desc" ? 0 : $die_height}]
    place_pin -pin_name ${link}${port}_$field -layer $pin_layer_ns -location [list $x $y] -force_to_die_boundary
  }
}

set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_ns -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_ns -location [list [expr {$centre + 2.0}] 0] -force_to_die_boundary

proc bus_pins {pattern} {
  lsort -dictionary [lmap bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}

set east_pins [concat qd_valid [bus_pins qd_depth*] [bus_pins ntf_*] [bus_pins cfg_valid] [bus_pins cfg_ready] \
  [bus_pins cfg_last] [bus_pins cfg_data*] [bus_pins cfg_rsp_*] tbase_rst_n tbase_clk]
set east_low 1.0
set east_high [expr {$die_height - $shrink_strip - 4.0}]
set east_step [expr {($east_high - $east_low) / ([llength $east_pins] - 1)}]
set y $east_low
foreach port $east_pins {
  place_pin -pin_name $port -layer $pin_layer_ew -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $east_step}]
}

set west_pins [concat scan_en [bus_pins scan_in*] [bus_pins scan_out*]]
set west_low 2.0
set west_high [expr {$part_y + 40.0}]
set west_step [expr {($west_high - $west_low) / ([llength $west_pins] - 1)}]
set y $west_low
foreach port $west_pins {
  place_pin -pin_name $port -layer $pin_layer_ew -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_step}]
}

set shrunk_edge [ord::microns_to_dbu [expr {$die_height - $shrink_strip}]]
foreach port [concat $east_pins $west_pins] {
  if {[[[$block findBTerm $port] getBBox] yMax] > $shrunk_edge} {
    error "pin $port lies above the shrunk north edge"
  }
}

# SCAN FLOPS
# Every flop becomes its scan twin here; the chains are stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    # The scan flop has two more pins, so the cell is replaced under the same name.
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  error "$plain_flops flops have no scan twin"
}

# RELEASED PINS
# A later release in the same outline takes a released layout's pins, and holds its outline and macro places
# to that layout's (RELEASED_TABLE, written by flow/common/base_table.tcl from the layout's DEF).
if {[info exists ::env(RELEASED_TABLE)] && $::env(RELEASED_TABLE) ne ""} {
  source [file dirname [info script]]/../common/revision.tcl
  source $::env(RELEASED_TABLE)
  check_outline $block $base_die 0
  check_macros $block $base_macros
  restore_pins $block $base_pins $base_die
}

write_db $build/2_1_floorplan.odb
