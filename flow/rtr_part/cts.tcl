source $::env(FLOW_DIR)/rtr_part/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $results/3_place.odb
load_constraints
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far earlier than the registers
# that they talk to. Their clock pins leave the clock net for the build and join the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs held off the tree"

# CLOCK TREE
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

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

set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
set dbu [$block getDefUnits]
dict for {macro pins} $sram_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach clock_pin $register_clock_pins {
    lassign [$clock_pin getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_pin
    }
  }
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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
tee -file $reports/4_cts_clock.rpt -quiet {report_clock_skew}
write_db $results/4_cts.odb
