# SIGN-OFF PARASITICS
# Sign-off's extraction of a database, CORNER_TAG.spef in FOLDER, for each corner of ::corners.
proc read_signoff_parasitics {folder} {
  foreach corner $::corners {
    read_spef -corner $corner $folder/[dict get $::corner_tag $corner].spef
  }
}

# ROUTED PARASITICS
# The flow's extraction FLOW_SPEF for every net, then for each corner sign-off's extraction of the start in
# FOLDER without the nets in NETS, written to SCRATCH, so that only those nets read the flow's values.
proc read_merged_parasitics {flow_spef folder nets scratch} {
  file mkdir $scratch
  set listing [open $scratch/flow_nets.txt w]
  puts $listing [join $nets \n]
  close $listing
  foreach corner $::corners {
    read_spef -corner $corner $flow_spef
  }
  foreach corner $::corners {
    set tag [dict get $::corner_tag $corner]
    puts [exec python3 $::env(FLOW_DIR)/common/spef_without.py $scratch/flow_nets.txt $folder/$tag.spef \
      $scratch/$tag.spef]
    read_spef -corner $corner $scratch/$tag.spef
  }
}

# START STATE
# Each net's pins and their places, and each cell's master and placement status, to find what the ECO changed.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]
}

proc record_start_state {} {
  set block [ord::get_db_block]
  set ::eco_start_pins {}
  foreach net [$block getNets] {
    dict set ::eco_start_pins [$net getName] [net_pins $net]
  }
  set ::eco_start_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

# SCAN ENABLE LEAVES
# The nets of the scan_en buffer tree that feed cells other than buffers.
proc scan_enable_leaves {net} {
  set leaves {}
  set feeds_cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[scan_enable_leaves [[$inst findITerm Y] getNet]]
    } else {
      set feeds_cells 1
    }
  }
  if {$feeds_cells} {
    lappend leaves $net
  }
  return $leaves
}

# The net among NETS with a pin nearest to X Y, in database units.
proc nearest_net {nets x y} {
  set best NULL
  set best_distance inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$found && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# PLACEMENT
# Cells of the start database that kept their master are locked while the new and resized ones are
# legalized around them.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_start_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::eco_start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CHANGED NETS
# Wires of every signal net whose pins changed or moved since the start are taken off for the router.
# Returns the names of those nets.
proc destroy_changed_wires {} {
  set changed {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[dict exists $::eco_start_pins $name] && [dict get $::eco_start_pins $name] eq $pins} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}

# CHANGES
# Cells added, removed and resized against the start, fill and tap cells aside.
proc write_changes {file removed} {
  set channel [open $file w]
  foreach name $removed {
    puts $channel "removed $name"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    if {![dict exists $::eco_start_cells $name]} {
      puts $channel "added $name $master"
    } elseif {[lindex [dict get $::eco_start_cells $name] 0] ne $master} {
      puts $channel "resized $name [lindex [dict get $::eco_start_cells $name] 0] $master"
    }
  }
  close $channel
}

# SRAM CLOCK TABLE
# One row a clock pin: the corner, the pin, the cell that drives it, the late and early arrival of the
# rising edge and its slew, in ps. The session holds one corner alone, so the figures are that corner's.
proc write_sram_clock_rows {channel corner pins} {
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    puts $channel [join [list $corner [get_full_name $pin] [get_property [get_cells -of_objects $driver] ref_name] \
      [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]] \
      [format %.1f [get_property $pin slew_max_rise]]] \t]
  }
}

# GATE CONNECTIONS
# A gate must drive CLOCK_PIN, take the net on ENABLE_PIN of the same macro as its enable and a leaf of
# the scan_en tree as its test enable. Prints one line a gate and stops the run on a fault.
proc check_clock_gate {gate clock_pin enable_pin} {
  set block [ord::get_db_block]
  set macro [$clock_pin getInst]
  set clock_net [$clock_pin getNet]
  set enable_net [$enable_pin getNet]
  set test_net [[$gate findITerm SE] getNet]
  set leaves [lmap net [scan_enable_leaves [$block findNet scan_en]] { $net getName }]
  set faults {}
  if {[[$gate findITerm GCLK] getNet] ne $clock_net} {
    lappend faults "does not drive [$macro getName]/[[$clock_pin getMTerm] getName]"
  }
  if {[[$gate findITerm ENA] getNet] ne $enable_net} {
    lappend faults "ENA is not on [[$enable_pin getMTerm] getName]'s net [$enable_net getName]"
  }
  if {$test_net eq "NULL" || [$test_net getName] ni $leaves} {
    lappend faults "SE is not on a leaf of the scan_en tree"
  }
  set line "gate [$gate getName] [[$gate getMaster] getName]: CLK [[[$gate findITerm CLK] getNet] getName],\
    ENA [[[$gate findITerm ENA] getNet] getName] ([[$enable_pin getMTerm] getName] of [$macro getName]),\
    SE [expr {$test_net eq "NULL" ? "open" : [$test_net getName]}], GCLK to [[$clock_pin getMTerm] getName]"
  if {[llength $faults]} {
    error "$line: [join $faults {; }]"
  }
  puts $line
}
