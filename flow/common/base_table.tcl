# Outline, pins and macros of a base layout, written as Tcl for the shrunk floorplan to read back. The base is
# a database, or a DEF (a released layout's pins, outline and macros) read over the LEFs in BASE_LEFS.
source [file dirname [info script]]/revision.tcl
if {[string match *.def $::env(BASE_DB)]} {
  foreach lef $::env(BASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(BASE_DB)
} else {
  read_db $::env(BASE_DB)
}
set block [ord::get_db_block]

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set core [$block getCoreArea]

set table [open $::env(BASE_TABLE).new w]
puts $table "# Written by flow/common/base_table.tcl from $::env(BASE_DB)."
puts $table "set base_die {[box_list [$block getDieArea]]}"
puts $table "set base_core {[box_list $core]}"
puts $table "set base_core_sites [expr {[$core dx] / $site_width}]"

# PINS
puts $table "set base_pins {"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  set status NONE
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      lappend shapes [concat [[$box getTechLayer] getName] [box_list $box]]
    }
  }
  if {[llength $shapes] == 0} {
    error "base pin [$bterm getName] has no shape"
  }
  puts $table "  [list [list [$bterm getName] [[$bterm getNet] getName] $status $shapes]]"
}
puts $table "}"

# MACROS
puts $table "set base_macros {"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $table "  [list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]]"
  }
}
puts $table "}"

# SCAN CHAINS
# A released layout's DEF of pins, outline and macros has none.
puts $table "set base_chains {"
foreach chain [expr {[string match *.def $::env(BASE_DB)] ? {} : [scan_chains $block]}] {
  puts $table "  [list $chain]"
}
puts $table "}"
close $table
file rename -force $::env(BASE_TABLE).new $::env(BASE_TABLE)
