source [file dirname [info script]]/setup.tcl
read_stage 3_place
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well before the
# registers that they talk to; they are taken off and hung on the register tree afterwards.
set memories [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set inst
}]
# A memory whose clock pin a clock gate of the netlist drives keeps its gate, and the gate's clock input
# leaves the net instead.
set memory_gates {}
foreach memory $memories {
  set driver [[[$memory findITerm clk] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict set memory_gates [$memory getName] [$driver getInst]
    [[$driver getInst] findITerm CLK] disconnect
  } else {
    [$memory findITerm clk] disconnect
  }
}

# TREE
# The partitions' clock pins are sinks with the insertion delay of their timing views, and the
# port registers are held within 30 ps of their mean arrival, so the tree is built to CTS_MAX_SKEW.
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_sink_slew $::env(CTS_MAX_SLEW)

# Each memory gets a clock buffer of its own beside its clock pin, at the level of the leaf
# buffers of the free-running clk tree: a leaf behind a clock gate would clock the memory only
# while that gate is enabled, and the memory's 25 fF on a register leaf slowed that leaf's edges
# past the slew limit. The buffer copies the nearest free leaf buffer and shares its input net.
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
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set free_leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {[$net getBTerms] eq "" && [on_free_clock $net]} {
    dict set free_leaves [[$net getFirstOutput] getInst] 1
  }
}

foreach memory $memories {
  set clock_pin [$memory findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 1e12
  foreach leaf [dict keys $free_leaves] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no leaf of the free-running clk tree for [$memory getName]"
  }
  if {[dict exists $memory_gates [$memory getName]]} {
    # The gate takes the buffer's place and input, and keeps its cell.
    set gate [dict get $memory_gates [$memory getName]]
    $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] - 540}] [expr {$pin_y / 270 * 270}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    [$clock_pin getNet] setSigType CLOCK
    puts "[$memory getName] clocked by [$gate getName] ([[$gate getMaster] getName]), beside [$best getName]\
      [expr {$best_distance / 1000.0}] um away"
    continue
  }
  set name clkbuf_[string map {. _} [$memory getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set width [[$best getMaster] getWidth]
  $buffer setLocation [expr {$pin_x - $width - 540}] [expr {$pin_y / 270 * 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_[string map {. _} [$memory getName]]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts "[$memory getName] clocked by $name, beside [$best getName] [expr {$best_distance / 1000.0}] um away"
}
global_connect

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# The tree builder reaches each partition's clock pin early enough for the partition's latest register,
# from its view, which leaves the mean of its registers about 40 ps ahead of the top's port registers
# at SS. Clock buffers go in front of each partition's pin until the partition's mean register arrival,
# its pin arrival plus the mean insertion written beside its view, meets the port registers' mean.
# Late arrivals carry the constraints' 5% derate, which is taken out to compare with the view. The
# routed partitions came out 4 to 20 ps later against the top than these placement estimates, so a
# buffer goes in only while the shortfall is more than a whole buffer's delay.
set insertion [open $::env(PART_VIEWS)/rtr_part_ss.clock]
regexp -line {^mean_insertion_ps (\S+)} [read $insertion] -> part_insertion
close $insertion
set late_derate 1.05
set target [expr {[report_port_registers] / $late_derate}]
foreach part [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_part"} continue
  $inst getName
}]] {
  for {set count 0} {$count <= $::env(PART_CLOCK_BUFFERS)} {incr count} {
    set pin [get_pins $part/clk]
    set mean [expr {[get_property $pin arrival_max_rise] / $late_derate + $part_insertion}]
    set short [expr {$target - $mean}]
    puts [format "%s: mean register arrival %.1f ps, %.1f ps before the port registers, %d buffers" \
      $part $mean $short $count]
    if {$short < $::env(PART_CLOCK_STEP) || $count == $::env(PART_CLOCK_BUFFERS)} break
    set name [string map {. _} $part]_clk_delay$count
    insert_buffer -buffer_cell $::env(PART_CLOCK_BUFFER) -load_pins $pin -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
  }
}

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
mend_port_buffers
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_port_registers
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build/4_cts.odb
