set level $::env(LEVEL)
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# LIBRARIES AND LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "rtr_tile"} {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2.0}]

# SETTINGS
set settings [read [open $::env(SETTINGS)]]
proc setting {name} {
  set value none
  regexp -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(\\S+)" $::settings -> value
  return $value
}

set max_layer [setting MAX_ROUTING_LAYER]
set wanted_layer [expr {$level eq "rtr_part" ? "M5" : "M7"}]
check routing/setting [expr {$max_layer eq $wanted_layer}] "MAX_ROUTING_LAYER is $max_layer, target $wanted_layer"

# The shrink takes a north strip of about 12 um, which must hold standard cells only.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shrink_rows [setting SHRINK_ROWS]
set shrink_um [expr {[string is integer -strict $shrink_rows] ? [um [expr {$shrink_rows * $row_height}]] : 0.0}]
check shrink/setting [expr {abs($shrink_um - 12.0) <= 0.3}] "SHRINK_ROWS $shrink_rows is $shrink_um um, target 12 um within 0.3"
# A shrunk layout has lost the strip already, so its own north edge is the limit.
set shrunk [expr {$::env(REVISION) eq "shrunk"}]
set shrunk_top [expr {[$core yMax] - ($shrunk ? 0.0 : $shrink_um * $dbu)}]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION
if {$level eq "rtr_part"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set points $::env(UTILIZATION_POINTS)
  set target $::env(UTILIZATION_TARGET)
  check utilization [expr {abs($utilization - $target) <= $points}] \
    [format "%.1f%% of %.0f um2, target %s%% within %s points" $utilization $core_area $target $points]
}

# PINS
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

if {$level eq "rtr_part"} {
  set sides {desc_* south qd_depth* south ring_* south time_now* south part_id* south scan_* south clk south rst_n south dec_* north}
} else {
  set sides {desc* south clk south rst_n south dec* north qd_* east ntf_* east cfg_* east tbase_* east scan_* west}
}
set wrong_side {}
set wrong_layer {}
set above_shrink {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      if {$side ne $wanted} {
        lappend wrong_side "$name ($side)"
      }
      break
    }
  }
  if {$side in {east west} && [[$bterm getBBox] yMax] > $shrunk_top} {
    lappend above_shrink $name
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d+)$} $layer -> number] && $number > [string range $wanted_layer 1 end]} {
        lappend wrong_layer "$name ($layer)"
      }
    }
  }
}
check pins/sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 9]"
check pins/layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins above $wanted_layer [lrange $wrong_layer 0 9]"
check pins/shrink [expr {[llength $above_shrink] == 0}] "[llength $above_shrink] east or west pins in the north strip [lrange $above_shrink 0 9]"

# MACROS
proc pin_edge {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# The nearest macro across the pin edge that overlaps in y and has its pins facing back.
proc facing_partner {inst} {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set best none
  set best_gap 1e12
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$edge eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap >= 0 && $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  if {$best ne "none" && [pin_edge $best] ne $edge} {
    return $best
  }
  return none
}

proc faces_centre {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set edge [pin_edge $inst]
  return [expr {($edge eq "west" && $middle > $::core_mid_x) || ($edge eq "east" && $middle < $::core_mid_x)}]
}

set in_strip {}
set misfaced {}
set wrong_half {}
set wrong_orient {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  # A partition loses its own north strip in the shrink, so only memories are held below the shrunk edge.
  if {$master eq "rtr_part"} {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong_orient "$name ([$inst getOrient])"
    }
    continue
  }
  if {[$box yMax] > $shrunk_top} {
    lappend in_strip $name
  }
  if {$master eq "fakeregfile_128x64" && ![string match *replica* $name]} {
    # Flowlet banks are mirrored pairs in the west half, facing a shared pin channel.
    if {$middle > $core_mid_x} {
      lappend wrong_half $name
    }
    if {[facing_partner $inst] eq "none"} {
      lappend misfaced $name
    }
  } else {
    # Route, replica and master tables face the logic or a partner.
    if {$level eq "rtr_part" && $middle < $core_mid_x} {
      lappend wrong_half $name
    }
    if {![faces_centre $inst] && [facing_partner $inst] eq "none"} {
      lappend misfaced $name
    }
  }
}
check macros/strip [expr {[llength $in_strip] == 0}] "[llength $in_strip] memories reach into the north strip of $shrink_um um [lrange $in_strip 0 9]"
check macros/facing [expr {[llength $misfaced] == 0}] "[llength $misfaced] macros face neither the logic nor a partner [lrange $misfaced 0 9]"
check macros/half [expr {[llength $wrong_half] == 0}] "[llength $wrong_half] macros in the wrong half [lrange $wrong_half 0 9]"
if {$level eq "rtr_tile"} {
  check macros/orientation [expr {[llength $wrong_orient] == 0}] "[llength $wrong_orient] partitions not in R0 $wrong_orient"
}

# PARTITION ROW, CHANNELS AND MONITOR KEEP-OUT
if {$level eq "rtr_tile"} {
  set parts {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      check partitions/u_part$index 0 "missing"
      continue
    }
    lappend parts $inst
  }
  set gaps {}
  set row_ok [expr {[llength $parts] == 4}]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set west [[lindex $parts [expr {$index - 1}]] getBBox]
    set east [[lindex $parts $index] getBBox]
    lappend gaps [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
    if {[$east yMin] != [$west yMin]} {
      set row_ok 0
    }
  }
  set widest [tcl::mathfunc::max {*}$gaps -1]
  set narrowest [tcl::mathfunc::min {*}$gaps 1e9]
  check partitions/row $row_ok "u_part0 to u_part3 in one row, west to east"
  check channels [expr {$row_ok && $narrowest > 0 && $widest <= 12.0}] "gaps $gaps um, at most 12"

  set keepout none
  if {[llength $parts] == 4} {
    set channel_mid [expr {([[[lindex $parts 1] getBBox] xMax] + [[[lindex $parts 2] getBBox] xMin]) / 2.0}]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {abs([um [expr {[$box xMax] - [$box xMin]}]] - 20.0) < 0.5 && abs([um [expr {[$box yMax] - [$box yMin]}]] - 20.0) < 0.5
          && abs(([$box xMin] + [$box xMax]) / 2.0 - $channel_mid) < 0.5 * $dbu
          && [$box yMax] <= [[[lindex $parts 1] getBBox] yMin]} {
        set keepout $box
      }
    }
  }
  check keepout/placement [expr {$keepout ne "none"}] "20 x 20 um placement blockage centred under the channel of u_part1 and u_part2"
  if {$keepout ne "none"} {
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax]
          && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set open_layers {}
    foreach layer {M1 M2 M3 M4 M5} {
      if {$layer ni $blocked} {
        lappend open_layers $layer
      }
    }
    check keepout/routing [expr {[llength $open_layers] == 0}] "routing blockages on M1 to M5, open: $open_layers"
    set intruders {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
          && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        lappend intruders [$inst getName]
      }
    }
    check keepout/cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 9]"
  }
}

# SCAN CHAINS
proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

# From a net through buffers, inverters and lockup latches to the next scan input or to the chain's output port.
proc next_stage {net out_name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_flop $master]} {
          return [list flop $inst]
        }
        if {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
          return [list block $iterm]
        }
        if {[regexp {^(BUF|INV|HB|DLL|DHL)} [$master getName]]} {
          if {[regexp {^(DLL|DHL)} [$master getName]]} {
            set ::through_latch 1
          }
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
  return [list none {}]
}

proc trace_chain {in_bterm out_name} {
  set net [$in_bterm getNet]
  set flops {}
  set last_output NULL
  while {$net ne "NULL"} {
    set ::through_latch 0
    lassign [next_stage $net $out_name] kind object
    # A synchronizer's first stage must not hand its scan output to a port, a partition or a latch.
    set last [lindex $flops end]
    if {$last ne "" && $net eq $last_output && ($kind in {port block} || $::through_latch)
        && [string match *sync*.stage1* [$last getName]]} {
      lappend ::synchronizer_ends [$last getName]
    }
    if {$kind eq "port"} {
      return $flops
    }
    if {$kind eq "none" || [llength $flops] > 100000} {
      return [list broken $flops]
    }
    if {$kind eq "flop"} {
      if {[lsearch -exact $flops $object] >= 0} {
        return [list broken $flops]
      }
      lappend flops $object
      set net NULL
      foreach output [$object getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set net [$output getNet]
        }
      }
      set last_output $net
    } else {
      # A partition's chain k runs from its scan_in[k] to its scan_out[k].
      set inst [$object getInst]
      set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[$inst findITerm $out_pin] getNet]
    }
  }
  return [list broken $flops]
}

set all_flops {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    lappend all_flops $inst
  }
}
set plain {}
foreach inst $all_flops {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
check scan/flops [expr {[llength $plain] == 0}] "[llength $plain] of [llength $all_flops] flops without scan [lrange $plain 0 4]"

set wanted_chains [expr {$level eq "rtr_part" ? 4 : 16}]
set synchronizer_ends {}
set lengths {}
set chained 0
set broken {}
for {set chain 0} {$chain < $wanted_chains} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$in_bterm eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set result [trace_chain $in_bterm "scan_out\[$chain\]"]
  if {[lindex $result 0] eq "broken"} {
    set last [lindex $result 1 end]
    lappend broken "chain $chain after [llength [lindex $result 1]] flops ([expr {$last eq "" ? "at scan_in" : [$last getName]}])"
    continue
  }
  lappend lengths [llength $result]
  incr chained [llength $result]
}
check scan/chains [expr {[llength $broken] == 0}] "$wanted_chains chains wanted, lengths $lengths; broken: $broken"
check scan/coverage [expr {$chained == [llength $all_flops]}] "$chained of [llength $all_flops] flops on the chains"
check scan/ends [expr {[llength $synchronizer_ends] == 0}] \
  "[llength $synchronizer_ends] segments end on a synchronizer's first stage $synchronizer_ends"
if {$level eq "rtr_part" && [llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check scan/balance [expr {$spread <= 0.1 * [tcl::mathfunc::max {*}$lengths]}] "lengths differ by $spread flops, at most a tenth"
}

puts [expr {$failures == 0 ? "FLOORPLAN PASS $level" : "FLOORPLAN FAIL $level: $failures targets missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
