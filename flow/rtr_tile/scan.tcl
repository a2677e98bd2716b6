# SCAN CHAINS
# Tile chain k runs from scan_in[k] through a segment of the tile's own flops into
# u_part(k/4).scan_in[k%4], and from that partition's scan_out[k%4] to scan_out[k]. The
# partition's chains are within a flop of each other, so the tile's flops are dealt out in 16
# equal shares to make the whole chains equal. The shares are stripes taken from west to east, and
# since the east column holds more flops than any partition's width of the spine, some stripes
# feed the partition to their west. The time-base flops open chain 15, behind a lockup latch on
# their own clock, and count towards its share.
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_part"} continue
  set inst
}]]
set time_base_clock [[$block findBTerm tbase_clk] getNet]
set chains_per_part 4
set chain_count [expr {[llength $partitions] * $chains_per_part}]

set time_base_flops {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    error "scan: $master [$inst getName] is not a rising-edge scan flop, and the chains count only those"
  }
  lassign [$inst getLocation] x y
  if {[[$inst findITerm CLK] getNet] eq $time_base_clock} {
    lappend time_base_flops [list $x $y $inst]
  } else {
    lappend flops [list $x $y $inst]
  }
}

# SEGMENT SIZES
set total [expr {[llength $flops] + [llength $time_base_flops]}]
set share [expr {$total / $chain_count}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$share + ($chain < $total % $chain_count)}]
}
if {[lindex $sizes end] < [llength $time_base_flops]} {
  error "scan: [llength $time_base_flops] time-base flops exceed chain 15's share of [lindex $sizes end]"
}
lset sizes end [expr {[lindex $sizes end] - [llength $time_base_flops]}]

# Serpentine order: bands of 10 um from north to south, east and west by turns, so that a segment
# ends in the spine. The last band runs towards end_x, where the chain goes on.
proc serpentine {flops end_x} {
  set band_height 10000
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
  }
  set order [lsort -integer -decreasing [dict keys $bands]]
  set last [dict get $bands [lindex $order end]]
  set last_x [expr {[tcl::mathop::+ {*}[lmap flop $last { lindex $flop 0 }]] / [llength $last]}]
  set westward [expr {($end_x < $last_x) == ([llength $order] % 2)}]
  set ordered {}
  foreach band $order {
    set sorted [lsort -integer -index 0 [dict get $bands $band]]
    if {$westward} { set sorted [lreverse $sorted] }
    set westward [expr {!$westward}]
    lappend ordered {*}[lmap flop $sorted { lindex $flop 2 }]
  }
  return $ordered
}

# A synchronizer's first stage must not end a segment, where its scan output would leave for a
# partition pin or the lockup latch, because the crossing check fails on that. Every synchronizer
# is the wrapper rtr_sync, whose first register is stage1.
proc end_clear {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync*.stage1* [[lindex $order $index] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan: a segment holds only synchronizer first stages"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Joins a segment's flops in order, from the net that feeds it to the pin that it feeds, and
# returns the net that leaves it.
proc link_segment {segment feed end_iterm chain} {
  set previous $feed
  foreach flop $segment {
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect $previous
    set previous [output_net [$flop findITerm QN] scan_link_${chain}_[$flop getName]]
  }
  $end_iterm disconnect
  $end_iterm connect $previous
  return $previous
}

# STITCH
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set start 0
foreach part $partitions {
  for {set i 0} {$i < $chains_per_part} {incr i} {
    set chain [expr {[lsearch $partitions $part] * $chains_per_part + $i}]
    set members [lrange $flops $start [expr {$start + [lindex $sizes $chain] - 1}]]
    incr start [llength $members]
    set part_in [$part findITerm "scan_in\[$i\]"]
    set segment [end_clear [serpentine $members [[$part_in getBBox] xMin]]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

    set head 0
    if {$chain == $chain_count - 1 && [llength $time_base_flops]} {
      set first_x [lindex [[lindex $segment 0] getLocation] 0]
      set time_base_order [end_clear [serpentine $time_base_flops $first_x]]
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
      $lockup setLocation {*}[[lindex $time_base_order end] getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect $time_base_clock
      link_segment $time_base_order $previous [$lockup findITerm D] $chain
      set previous [output_net [$lockup findITerm Q] scan_link_${chain}_lockup]
      set head [llength $time_base_order]
    }

    link_segment $segment $previous $part_in $chain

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
    set xs [lmap flop $members { lindex $flop 0 }]
    puts [format "scan chain %d: %d tile flops (%d on tbase_clk), x %.1f to %.1f um, into %s" $chain \
      [expr {$head + [llength $segment]}] $head [expr {[lindex $xs 0] / 1000.0}] [expr {[lindex $xs end] / 1000.0}] \
      [$part getName]]
  }
}
