set mode $::env(MODE)
set corner $::env(CORNER)
proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set part_run [input PART_SIGNOFF build/signoff/rtr_part]
set tile_run [input TILE_SIGNOFF build/signoff/rtr_tile]
set part_netlist [input PART_NETLIST $part_run/layout/final.v]
set tile_netlist [input TILE_NETLIST $tile_run/layout/final.v]
set part_spef [input PART_SPEF $part_run/parasitics/$corner.spef]
set tile_spef [input TILE_SPEF $tile_run/parasitics/$corner.spef]
set sdc [input SDC constraints/rtr_tile.$mode.sdc]
set failures 0

proc check {name ok detail} {
  puts [format "%s  %s/%s/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $::mode $::corner $detail]
  if {!$ok} {
    incr ::failures
  }
}

# LIBRARIES
# The cell groups that the flow reads, without the kit's extra flop views.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $libraries/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $part_netlist
read_verilog $tile_netlist
link_design rtr_tile
read_spef $tile_spef
foreach index {0 1 2 3} {
  read_spef -path u_part$index $part_spef
}

# A driver without parasitics is allowed only where its net has no load, such as a full adder's unused carry.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found|^$} $name]} {
    continue
  }
  foreach net [get_nets -quiet -of_objects [get_pins $name]] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
}
regexp {Found (\d+) partially} $annotation -> partial
check parasitics [expr {[llength $missing] == 0 && [info exists partial] && $partial == 0}] \
  "[llength $missing] loaded drivers without parasitics, [expr {[info exists partial] ? $partial : "unknown"}] partly annotated [lrange $missing 0 4]"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partitions' memories have typical views only, as the master table has, and the tile's constraints
# derate only the master table.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# SLACK
# Setup and hold are judged between registers. The tile's constraints set the port budgets from the
# mean clock arrival of every register they see, which here takes in the partitions' registers too,
# so port paths are timed from another reference than at the tile and are left to its sign-off.
proc register_slack {delay} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string first / $from] >= 0 && [string first / $to] >= 0} {
      return [list [get_property $path slack] $from $to]
    }
  }
  return [list -1e9 none none]
}
lassign [register_slack max] setup setup_from setup_to
lassign [register_slack min] hold hold_from hold_to
check setup [expr {$setup >= 0}] [format "worst slack %.1f ps, %s to %s" $setup $setup_from $setup_to]
check hold [expr {$hold >= 0}] [format "worst slack %.1f ps, %s to %s" $hold $hold_from $hold_to]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# CLOCK ARRIVAL
# Arrival at a clock pin is taken midway between its early and late figures, so that the derates do not
# count as skew.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc spread {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  foreach value $arrivals {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  return [list $mean $worst]
}

if {$mode eq "func"} {
  set registers {}
  foreach cell [all_registers -clock clk] {
    dict set registers [get_full_name $cell] 1
  }

  # Insertion delay by level. The top's tree balances its own registers against the partitions' clock
  # pins, so the mean at each partition's registers must lie within 30 ps of the mean at the top's own.
  set groups {top {} u_part0 {} u_part1 {} u_part2 {} u_part3 {}}
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter is_clock] {
    set group top
    regexp {^(u_part[0-3])/} [get_full_name $pin] -> group
    set time [arrival $pin]
    dict lappend groups $group $time
    set latest [expr {max($latest, $time)}]
  }
  if {[llength [dict get $groups top]] == 0} {
    check clock/top 0 "no clocked registers found"
    set top_mean 0.0
  } else {
    set top_mean [lindex [spread [dict get $groups top]] 0]
  }
  foreach group {u_part0 u_part1 u_part2 u_part3} {
    set times [dict get $groups $group]
    if {[llength $times] == 0} {
      check clock/$group 0 "no clocked registers found"
      continue
    }
    set mean [lindex [spread $times] 0]
    check clock/$group [expr {abs($mean - $top_mean) <= 30.0}] \
      [format "mean arrival %.1f ps over %d registers, top %.1f ps" $mean [llength $times] $top_mean]
  }
  puts [format "insertion delay: top mean %.1f ps, latest register clock pin %.1f ps" $top_mean $latest]

  # Port registers are those a data port reaches through logic alone, forward from inputs and back from
  # outputs. The walk stops at a partition's pins, since the tile's ports are registered in the top.
  set port_registers {}
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    set across [expr {$direction eq "input" ? "output" : "input"}]
    set frontier {}
    foreach port $ports {
      if {![regexp {^(clk|tbase_clk|rst_n|tbase_rst_n|scan_.*)$} [get_full_name $port]]} {
        lappend frontier [get_nets [get_full_name $port]]
      }
    }
    set seen {}
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          if {[dict exists $registers $name]} {
            if {![string match fake* [get_property $cell ref_name]]} {
              dict set port_registers $name 1
            }
            continue
          }
          if {[string match u_part* $name] || [dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          foreach other [get_pins -quiet -of_objects $cell -filter "direction == $across"] {
            lappend next {*}[get_nets -quiet -of_objects $other]
          }
        }
      }
      set frontier $next
    }
  }
  set times {}
  set farthest {}
  foreach name [dict keys $port_registers] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter is_clock] {
      lappend times [arrival $pin]
      lappend farthest [list [arrival $pin] $name]
    }
  }
  set farthest [lsort -real -index 0 $farthest]
  if {[llength $times] == 0} {
    check clock/ports 0 "no port registers found"
  } else {
    lassign [spread $times] mean worst
    check clock/ports [expr {$worst <= 30.0}] \
      [format "%d port registers within %.1f ps of their mean arrival %.1f ps, at most 30 (earliest %s %.1f ps, latest %s %.1f ps)" \
        [llength $times] $worst $mean [lindex $farthest 0 1] [lindex $farthest 0 0] [lindex $farthest end 1] [lindex $farthest end 0]]
  }
}

puts [expr {$failures == 0 ? "FLAT TIMING PASS $mode $corner" : "FLAT TIMING FAIL $mode $corner: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
