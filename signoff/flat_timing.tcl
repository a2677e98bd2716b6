set mode $::env(MODE)
set corner $::env(CORNER)
proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set part_netlist [input PART_NETLIST build/signoff/rtr_part/layout/final.v]
set tile_netlist [input TILE_NETLIST build/signoff/rtr_tile/layout/final.v]
set part_spef [input PART_SPEF build/signoff/rtr_part/parasitics/$corner.spef]
set tile_spef [input TILE_SPEF build/signoff/rtr_tile/parasitics/$corner.spef]
set sdc [input SDC constraints/rtr_tile.$mode.sdc]
set failures 0

proc check {name ok detail} {
  puts [format "%s  %s/%s/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $::mode $::corner $detail]
  if {!$ok} {
    incr ::failures
  }
}

# LIBRARIES
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $file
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

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
check setup [expr {$setup >= 0}] [format "worst slack %.1f ps" $setup]
check hold [expr {$hold >= 0}] [format "worst slack %.1f ps" $hold]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# CLOCK ARRIVAL
# The top's tree balances its registers against the partitions' clock pins, so the mean arrival at each
# partition's registers must lie within 30 ps of the mean at the top's own.
if {$mode eq "func"} {
  set groups {top 0 u_part0 0 u_part1 0 u_part2 0 u_part3 0}
  set sums $groups
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter is_clock] {
    set arrival [get_property $pin arrival_max_rise]
    set group top
    regexp {^(u_part[0-3])/} [get_full_name $pin] -> group
    dict incr groups $group
    dict set sums $group [expr {[dict get $sums $group] + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  set top_mean [expr {[dict get $groups top] > 0 ? [dict get $sums top] / [dict get $groups top] : 0.0}]
  foreach group {u_part0 u_part1 u_part2 u_part3} {
    set count [dict get $groups $group]
    if {$count == 0 || [dict get $groups top] == 0} {
      check clock/$group 0 "no clocked registers found"
      continue
    }
    set mean [expr {[dict get $sums $group] / $count}]
    check clock/$group [expr {abs($mean - $top_mean) <= 30.0}] \
      [format "mean arrival %.1f ps over %d registers, top %.1f ps" $mean $count $top_mean]
  }
  puts [format "insertion delay: latest register clock pin at %.1f ps" $latest]
}

puts [expr {$failures == 0 ? "FLAT TIMING PASS $mode $corner" : "FLAT TIMING FAIL $mode $corner: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
