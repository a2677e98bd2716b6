# DESIGN AND TIMING
set level $::env(HOLD_LEVEL)
if {$level eq "rtr_part"} {
  source [file dirname [info script]]/../rtr_part/setup.tcl
  read_db $::env(HOLD_DB)
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
} else {
  source [file dirname [info script]]/../rtr_tile/setup.tcl
  set ::clock_tree_built 1
  read_db $::env(HOLD_DB)
  read_sdc $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_extraction_rules_file $platform/rcx_patterns.rules
}
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set fast [[lindex [sta::corners] end] name]

# ENDPOINT CLASSES
# A hold cell is judged by the pins that it drives, through further hold cells: scan inputs, macro pins
# (a partition's at the tile) or output ports. One that drives logic or a register's data input is judged
# by the worst hold path through it at the fast corner: from an input port, from a partition's output at
# the tile, or from a register.
proc load_kinds {inst} {
  set kinds {}
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    lappend kinds output_port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      set kinds [concat $kinds [load_kinds $load]]
    } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan_input
    } elseif {[$master isBlock]} {
      lappend kinds [expr {[string match u_part* [$load getName]] ? "partition_pin" : "macro_input"}]
    } else {
      lappend kinds logic
    }
  }
  return [lsort -unique $kinds]
}

proc hold_class {inst} {
  set kinds [load_kinds $inst]
  if {[llength $kinds] == 1 && $kinds ne "logic"} {
    return $kinds
  }
  set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -corner $::fast \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    return unconstrained
  }
  set path [lindex $paths 0]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    return output_port
  }
  set load [[ord::get_db_block] findInst [get_full_name [get_property $end instance]]]
  if {[string match SDF* [[$load getMaster] getName]] && [get_property $end name] eq "SI"} {
    return scan_input
  }
  if {[[$load getMaster] isBlock]} {
    return [expr {[string match u_part* [$load getName]] ? "partition_pin" : "macro_input"}]
  }
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return input_port
  }
  if {[string match u_part* [get_full_name [get_property $start instance]]]} {
    return partition_pin
  }
  return register
}

# COUNTS
set classes {scan_input macro_input partition_pin input_port output_port register unconstrained}
set counts [dict create]
set masters [dict create]
foreach class $classes {
  dict set counts $class 0
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set class [hold_class $inst]
  dict incr counts $class
  dict incr masters "$class [[$inst getMaster] getName]"
}

# Delay cells that other repairs placed or sized, under names of their own, are listed apart.
set other_delay_cells 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]} {
    incr other_delay_cells
  }
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
# Placed cells leave out fillers, taps and macros.
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && ![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
    incr placed
  }
}
set lines [list [format "hold cells of %s: %d of %d placed cells (%.1f%%), worst hold %.1f ps at %s" \
  [file tail $::env(HOLD_DB)] $total $placed [expr {100.0 * $total / $placed}] \
  [worst_slack -min -corner $fast] $fast]]
foreach class $classes {
  lappend lines [format "  %-14s %6d" $class [dict get $counts $class]]
}
lappend lines [format "  %-14s %6d" "other HB cells" $other_delay_cells]
lappend lines "cells by class and master:"
foreach key [lsort [dict keys $masters]] {
  lappend lines [format "  %-40s %6d" $key [dict get $masters $key]]
}
set report [join $lines \n]
puts $report
if {[info exists ::env(HOLD_REPORT)]} {
  set channel [open $::env(HOLD_REPORT) w]
  puts $channel $report
  close $channel
}
