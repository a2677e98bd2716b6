set platform $::env(PLATFORM_DIR)
set partition $::env(PARTITION)
set keep $::env(KEEP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(PART_LEF)
read_def $::env(TILE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# STRAPS OVER ONE PARTITION
# Over the partition only every KEEP-th M6 strap of each net stays. A strap that is cut keeps its pieces
# beside the partition, and the vias from its M6 to M5 and M7 over the partition go with it.
set bounds [[$block findInst $partition] getBBox]
set x1 [$bounds xMin]
set x2 [$bounds xMax]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMin] >= [$bounds yMin] && [$box yMax] <= [$bounds yMax]
          && [$box xMin] < $x2 && [$box xMax] > $x1} {
        lappend straps [list [$box yMin] $wire $box]
      }
    }
  }
  set cut {}
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap bottom wire box
    if {[incr index] % $keep == 0} {
      continue
    }
    set top [$box yMax]
    lappend cut [list $bottom $top]
    if {[$box xMin] < $x1} {
      odb::dbSBox_create $wire $m6 [$box xMin] $bottom $x1 $top STRIPE
    }
    if {[$box xMax] > $x2} {
      odb::dbSBox_create $wire $m6 $x2 $bottom [$box xMax] $top STRIPE
    }
    odb::dbSBox_destroy $box
  }

  set vias 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$x <= $x1 || $x >= $x2} {
        continue
      }
      foreach span $cut {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
  puts "$partition $net_name: [llength $cut] of [llength $straps] M6 straps cut, $vias vias removed"
}

write_def $::env(BAD_DEF)
puts "BAD COPY WRITTEN"
