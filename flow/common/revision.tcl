# The shrunk revision reads the base's table of pins and macros (flow/common/base_table.tcl) and holds
# its own floorplan to it.

# OUTLINE
# The same west, south and east edges, and a north edge lower by the shrink.
proc check_outline {block base_die shrink} {
  lassign $base_die x1 y1 x2 y2
  set die [$block getDieArea]
  set wanted [list $x1 $y1 $x2 [expr {$y2 - $shrink}]]
  set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$found ne $wanted} {
    error "die $found, expected $wanted from the base less $shrink on the north edge"
  }
}

# PINS
# South, east and west pins take the base's shapes exactly; north pins take them lowered with the edge,
# so that they keep their order and their places along it.
proc restore_pins {block base_pins base_die} {
  set tech [[ord::get_db] getTech]
  set base_north [lindex $base_die 3]
  set shift [expr {[[$block getDieArea] yMax] - $base_north}]
  set names {}
  set moved 0
  foreach pin $base_pins {
    lassign $pin name net status shapes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [[$bterm getNet] getName] ne $net} {
      error "base pin $name on net $net is missing"
    }
    set north [expr {[lindex $shapes 0 4] >= $base_north}]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$north} {
        incr y1 $shift
        incr y2 $shift
        incr moved
      }
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus $status
    lappend names $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
      error "pin [$bterm getName] is not in the base"
    }
  }
  puts "pins taken from the base: [llength $names], of them $moved north pins lowered by $shift"
}

# MACROS
proc check_macros {block base_macros} {
  foreach macro $base_macros {
    lassign $macro name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "macro $name ($master) of the base is missing"
    }
    set found [list {*}[$inst getLocation] [$inst getOrient]]
    if {$found ne [list $x $y $orient]} {
      error "$name stands at $found, the base at $x $y $orient"
    }
  }
  puts "macros at the base's places: [llength $base_macros]"
}

# SCAN CHAINS
# A chain is a list of elements, each a flop, a lockup latch or a partition's scan segment, with the
# pins through which the chain enters and leaves it.
proc element_pins {element} {
  lassign $element kind name index
  switch $kind {
    flop { return {SI QN} }
    latch { return {D Q} }
    block { return [list "scan_in\[$index\]" "scan_out\[$index\]"] }
  }
}

# The next element or scan output that a net reaches through buffers and inverters.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          return [list flop [$inst getName]]
        }
        if {$pin eq "D" && [regexp {^(DLL|DHL)} $master]} {
          return [list latch [$inst getName]]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list block [$inst getName] $index]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list none]
}

proc element_net {block element side} {
  set inst [$block findInst [lindex $element 1]]
  set pin [lindex [element_pins $element] [expr {$side eq "out" ? 1 : 0}]]
  return [[$inst findITerm $pin] getNet]
}

proc scan_chains {block} {
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      set found [next_in_chain $net]
      if {[lindex $found 0] eq "port" && [lindex $found 1] eq "scan_out\[$chain\]"} {
        break
      }
      if {[lindex $found 0] in {none port} || [llength $elements] > 100000} {
        error "scan chain $chain breaks after [llength $elements] elements ($found)"
      }
      lappend elements $found
      set net [element_net $block $found out]
    }
    lappend chains $elements
  }
  return $chains
}

# Buffers and inverters left driving nothing go, and with them the nets that only they used.
proc remove_dangling_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0
          || [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# The chains are joined again in the base's order. Each chain keeps the net behind its scan input's
# port buffer and the port buffer of its scan output, and every element takes the output net of the
# element before it. Buffers that served the old order alone are removed.
proc restitch_chains {block base_chains} {
  set heads {}
  set tails {}
  for {set chain 0} {$chain < [llength $base_chains]} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set head $port_net
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set head [lindex [lmap iterm [$buffer getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
    }
    lappend heads $head
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      lappend tails [[$driver getInst] findITerm A]
    } else {
      lappend tails [$block findBTerm "scan_out\[$chain\]"]
    }
  }

  foreach chain $base_chains {
    foreach element $chain {
      set inst [$block findInst [lindex $element 1]]
      if {$inst eq "NULL"} {
        error "scan element $element of the base is missing"
      }
      [$inst findITerm [lindex [element_pins $element] 0]] disconnect
    }
  }
  foreach chain $base_chains head $heads tail $tails {
    set previous $head
    foreach element $chain {
      set inst [$block findInst [lindex $element 1]]
      [$inst findITerm [lindex [element_pins $element] 0]] connect $previous
      set previous [element_net $block $element out]
    }
    $tail disconnect
    $tail connect $previous
  }
  puts "scan: [llength $base_chains] chains joined in the base's order, [remove_dangling_buffers $block] buffers removed"

  foreach found [scan_chains $block] wanted $base_chains index [lsearch -all $base_chains *] {
    if {[lmap element $found {list {*}$element}] ne [lmap element $wanted {list {*}$element}]} {
      error "scan chain $index differs from the base's after the new stitch"
    }
  }
}
