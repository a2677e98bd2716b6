# SCAN FLOP SWAP
# Each rising- or falling-edge flop takes the scan flop of the same drive. Both keep QN with the
# same polarity, so function is unchanged; in shift the chain inverts at every stage.
proc replace_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $name"
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left] > 0} {
    error "sequential cells without a scan twin: [lrange $left 0 9]"
  }
}

# SCAN CHAIN STITCH
# Flops are dealt to the chains by height in equal bands, south to north, and each band is walked
# in a serpentine of rows from the west edge, where the scan ports are. Falling-edge flops go first
# in their chain. A chain never ends on the first stage of a synchronizer.
proc stitch_scan_chains {block chain_count} {
  set dbu [$block getDefUnits]
  set by_height {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend by_height [list [lindex [$inst getLocation] 1] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
  set row_pitch [expr {10 * $dbu}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set lane [expr {$y / $row_pitch}]
      set along [expr {$lane % 2 == 0 ? $x : -$x}]
      set falling [string match SDFL* [[$inst getMaster] getName]]
      lappend keyed [list [expr {1 - $falling}] $lane $along $inst]
    }
    # The sort is stable, so the keys go from last to first.
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
    while {[string match *stage1* [[lindex $ordered end] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$in_term getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $previous_net
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous_net
      }
    }
    # The RTL ties the scan outputs low; the tie goes once nothing else reads it.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan: chain $chain has [llength $ordered] flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
  }
}

# SCAN CHAIN ORDER BY CLOCK LEAF
# Once the tree is built, each chain is stitched again so that consecutive flops share a leaf buffer
# wherever they can. A scan hop between two leaves carries their skew, and in layout run 15 such hops
# were 441 of the 457 scan inputs under the hold margin at the fast corner, against 16 of 1,772 hops
# within one leaf. Chains keep their bands and their port buffers, and leaves are visited in the same
# serpentine as the flops before.
proc restitch_scan_chains_by_leaf {block chain_count} {
  set dbu [$block getDefUnits]
  set row_pitch [expr {10 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # The chain inputs are the nets behind the scan_in ports' buffers.
  set heads {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    lappend heads $net
  }

  # Take the chains apart. Repeaters that served scan inputs alone go with them.
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || $net in $heads} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }

  set by_height {}
  foreach inst $flops {
    lappend by_height [list [lindex [$inst getLocation] 1] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # A leaf is placed in the serpentine at the mean position of its flops in this chain.
    set groups {}
    foreach inst $members {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf insts} $groups {
      set sum_x 0
      set sum_y 0
      foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set lane [expr {($sum_y / [llength $insts]) / $row_pitch}]
      set along [expr {$sum_x / [llength $insts]}]
      set along [expr {$lane % 2 == 0 ? $along : -$along}]
      foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_pitch}]
        set own [expr {$row * 10000000 + ($row % 2 == 0 ? $x : -$x)}]
        set falling [string match SDFL* [[$inst getMaster] getName]]
        lappend keyed [list [expr {1 - $falling}] $lane $along $own $inst]
      }
    }
    # The sort is stable, so the keys go from last to first.
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
      [lsort -integer -index 3 $keyed]]]] {lindex $entry 4}]
    while {[string match *stage1* [[lindex $ordered end] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    # The chain's output buffer takes the last flop.
    set previous_net [lindex $heads $chain]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous_net
      }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$out_buffer getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by its port buffer"
    }
    [$out_buffer findITerm A] connect $previous_net
    set hops 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      if {[[[[lindex $ordered $index] findITerm CLK] getNet] getName] ne [[[[lindex $ordered [expr {$index - 1}]] findITerm CLK] getNet] getName]} {
        incr hops
      }
    }
    puts "scan: chain $chain stitched again, [llength $ordered] flops over [dict size $groups] leaves, $hops hops between leaves"
  }
  puts "scan: $removed repeaters of the old chains removed"
}
