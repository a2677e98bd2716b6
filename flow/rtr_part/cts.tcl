source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/rtr_part/scan.tcl
read_db $results/3_place.odb
load_constraints
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far earlier than the registers
# that they talk to. Their clock pins leave the clock net for the build and join the register tree after it.
# A pin that a clock gate of the netlist drives keeps its gate, and the gate's clock input leaves the net
# instead: the gate stands beside the pin, 2 um out on the side that the pin faces, and keeps its cell.
set sram_clock_pins {}
set sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict set sram_clock_gates [[$driver getInst] getName] $iterm
        continue
      }
      dict lappend sram_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs held off the tree"
dict for {name pin} $sram_clock_gates {
  set gate [$block findInst $name]
  [$gate findITerm CLK] disconnect
  lassign [$pin getAvgXY] found x y
  if {$x <= [[[$pin getInst] getBBox] xMin]} {
    $gate setLocation [expr {$x - 2 * [$block getDefUnits] - [[$gate getMaster] getWidth]}] $y
  } else {
    $gate setLocation [expr {$x + 2 * [$block getDefUnits]}] $y
  }
  $gate setPlacementStatus PLACED
}
if {[dict size $sram_clock_gates]} {
  puts "cts: [dict size $sram_clock_gates] SRAM clock gates held off the tree beside their pins"
}

# CLOCK TREE
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# LEAVES ACROSS A MACRO
# A register that stands across a macro from its leaf buffer is reached by a wire round the macro, which
# was 97 um long at the replica pair (88 ps of slew at TT, layout run 14). Such a register joins the
# nearest leaf on its own side instead.
set dbu [$block getDefUnits]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The gap between two stacked macros is no passage, so a macro's span counts that much wider.
proc across_macro {x1 y1 x2 y2} {
  global macro_boxes dbu
  set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    set covers_y [expr {($y1 > $bottom - $gap && $y1 < $top + $gap) || ($y2 > $bottom - $gap && $y2 < $top + $gap)}]
    set covers_x [expr {($x1 > $left - $gap && $x1 < $right + $gap) || ($x2 > $left - $gap && $x2 < $right + $gap)}]
    if {$covers_y && min($x1, $x2) <= $left && max($x1, $x2) >= $right} {
      return 1
    }
    if {$covers_x && min($y1, $y2) <= $bottom && max($y1, $y2) >= $top} {
      return 1
    }
  }
  return 0
}

# A leaf only takes registers of its own clock, the one at the top of its chain of buffers.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
set roots {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      dict set roots $net [tree_root $net]
      break
    }
  }
}

set moved 0
foreach net $leaves {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {![across_macro $x $y $sink_x $sink_y]} {
      continue
    }
    set best NULL
    set best_distance inf
    foreach other $leaves {
      if {$other eq $net || [dict get $roots $other] ne [dict get $roots $net]} {
        continue
      }
      lassign [[$other getFirstOutput] getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $sink_x) + abs($other_y - $sink_y)}]
      if {$distance < $best_distance && ![across_macro $other_x $other_y $sink_x $sink_y]} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      puts "cts: [[$iterm getInst] getName] from [$net getName] to [$best getName], [expr {$best_distance / $dbu}] um away"
      incr moved
    }
  }
}
puts "cts: $moved registers moved to a leaf on their side of a macro"

# SRAM CLOCK BUFFERS
# A clock pin of these SRAMs loads 25 fF, as much as fifty flops, so each SRAM gets a buffer of its own
# beside its clock pins. It hangs from the net one level above the leaf of the nearest register on the
# free-running clock, so that it stands in for a leaf buffer and the SRAM sees the registers' latency.
proc on_free_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 1
}

set register_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[on_free_clock [$clock_pin getNet]]} {
      lappend register_clock_pins $clock_pin
    }
  }
}

# The register clock pin on the free-running clock nearest to X Y.
proc nearest_register_clock {x y} {
  set best ""
  set best_distance inf
  foreach clock_pin $::register_clock_pins {
    lassign [$clock_pin getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_pin
    }
  }
  return $best
}

set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
dict for {macro pins} $sram_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best [nearest_register_clock $x $y]
  set leaf [[[$best getNet] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$macro"]
  set net [odb::dbNet_create $block "clknet_sram_$macro"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  # West-facing pins take the buffer to their west, east-facing ones to their east.
  set macro_box [[$block findInst $macro] getBBox]
  set side [expr {$x <= [$macro_box xMin] ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: $macro clock from [$parent getName], beside [$leaf getName] of [[$best getInst] getName]"
}

# The clock gates of an SRAM's pins stand in for its buffer. Each SRAM's gates take a copy of the driver of
# the net from which that buffer would hang, on the same input, placed amid the gates, so that they see that
# net's arrival without loading it: an ICGx8DC's clock pin loads 5.7 fF, and twelve gates on one such net put
# the banks' clocks up to 85 ps behind their registers at SS (first layout of release 1.2).
set gates_by_macro {}
dict for {name pin} $sram_clock_gates {
  dict lappend gates_by_macro [[$pin getInst] getName] $name
}
dict for {macro names} $gates_by_macro {
  set pins [lmap name $names { dict get $sram_clock_gates $name }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best [nearest_register_clock $x $y]
  set leaf [[[$best getNet] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set driver [[$parent getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_sram_$macro"]
  set net [odb::dbNet_create $block "clknet_sram_$macro"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set gate [$block findInst $name]
    [$gate findITerm CLK] connect $net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    incr sum_x $gate_x
    incr sum_y $gate_y
  }
  $copy setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
  $copy setPlacementStatus PLACED
  puts "cts: [join $names {, }] on a copy of [$driver getName] ([[$driver getMaster] getName]), which drives\
    [$parent getName] beside [$leaf getName] of [[$best getInst] getName]"
}

# SCAN CHAINS BY LEAF
# Chains are stitched again now that each flop has its leaf, so that scan hops seldom cross between
# leaves (scan.tcl). The shrunk revision keeps the base's scan order, which its placement restores.
if {![info exists ::env(BASE_TABLE)]} {
  restitch_scan_chains_by_leaf $block 4
}
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_1_cts
write_db $results/4_1_cts.odb

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
tee -file $reports/4_cts_clock.rpt -quiet {report_clock_skew}
write_db $results/4_cts.odb
