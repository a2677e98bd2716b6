# SCAN CHAINS
# Tile chain k runs from scan_in[k] through a segment of the tile's own flops into
# u_part(k/4).scan_in[k%4], and from that partition's scan_out[k%4] to scan_out[k]. Each flop
# joins the chains of the partition above or nearest to it, and the four segments of a
# partition are cut from its flops in serpentine order. The time-base flops open chain 15, behind
# a lockup latch on their own clock.
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_part"} continue
  set inst
}]]
set time_base_clock [[$block findBTerm tbase_clk] getNet]

set regions {}
foreach part $partitions {
  lappend regions [[$part getBBox] xMax]
}
lset regions end [[$block getBBox] xMax]

set time_base_flops {}
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {[[$inst findITerm CLK] getNet] eq $time_base_clock} {
    lappend time_base_flops [list $x $y $inst]
    continue
  }
  set region 0
  while {$x > [lindex $regions $region] + 5000} { incr region }
  dict lappend members $region [list $x $y $inst]
}

# Serpentine order: bands of 10 um from south to north, east and west by turns.
proc serpentine {flops} {
  set band_height 10000
  set ordered {}
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 0 [dict get $bands $band]]
    if {$band % 2} { set sorted [lreverse $sorted] }
    lappend ordered {*}[lmap flop $sorted { lindex $flop 2 }]
  }
  return $ordered
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

set chains_per_part 4
foreach part $partitions region {0 1 2 3} {
  set flops [serpentine [dict get $members $region]]
  set length [expr {int(ceil([llength $flops] / double($chains_per_part)))}]
  for {set i 0} {$i < $chains_per_part} {incr i} {
    set chain [expr {$region * $chains_per_part + $i}]
    set segment [lrange $flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

    if {$chain == 15 && [llength $time_base_flops]} {
      set time_base_order [serpentine $time_base_flops]
      foreach flop $time_base_order {
        [$flop findITerm SI] connect $previous
        set previous [output_net [$flop findITerm QN] scan_link_${chain}_[$flop getName]]
      }
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
      $lockup setLocation {*}[[lindex $time_base_order end] getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect $time_base_clock
      [$lockup findITerm D] connect $previous
      set previous [output_net [$lockup findITerm Q] scan_link_${chain}_lockup]
    }

    # A chain must not end on a synchronizer's first stage, whose output feeds one flop alone.
    set last_net [[[lindex $segment end] findITerm QN] getNet]
    set loads {}
    if {$last_net ne "NULL"} {
      set loads [lmap iterm [$last_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" && [llength $segment] > 1} {
      set last [lindex $segment end]
      set segment [linsert [lrange $segment 0 end-1] end-1 $last]
    }

    foreach flop $segment {
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN] scan_link_${chain}_[$flop getName]]
    }

    set part_in [$part findITerm "scan_in\[$i\]"]
    $part_in disconnect
    $part_in connect $previous

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set part_out [$part findITerm "scan_out\[$i\]"]
    if {[$part_out getNet] ne $port_net} {
      # A tie cell that held the port low before stitching goes.
      foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      $part_out disconnect
      $part_out connect $port_net
    }
    puts "scan chain $chain: [llength $segment] tile flops into [$part getName]"
  }
}
