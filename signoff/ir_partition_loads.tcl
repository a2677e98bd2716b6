set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(PART_LEF)
read_def $::env(TILE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# STRAP CROSSINGS
# A partition draws its current through the tile's M6 straps where they cross its M5 supply pins. Each
# crossing gets a load cell whose one pin covers the crossing on M5, and its share of the partition's power
# is set in the solver's session.
set library [odb::dbLib_create [ord::get_db] partition_loads $tech]
set masters {}
proc load_master {net use width height} {
  set key $net/$width/$height
  if {![dict exists $::masters $key]} {
    set master [odb::dbMaster_create $::library load_${net}_${width}_${height}]
    $master setWidth $width
    $master setHeight $height
    $master setType BLOCK
    set term [odb::dbMTerm_create $master $net INOUT $use]
    odb::dbBox_create [odb::dbMPin_create $term] $::m5 0 0 $width $height
    $master setFrozen
    dict set ::masters $key $master
  }
  return [dict get $::masters $key]
}

set loads [open $out/loads.tsv w]
puts $loads "load\tpartition\tnet\tx_um\ty_um"
foreach net_name {VDD VSS} use {POWER GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "$net_name: [llength $straps] M6 shapes"

  foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "rtr_part"} {
      continue
    }
    set name [$part getName]
    # The floorplan places every partition in R0, so the pins only shift.
    if {[$part getOrient] ne "R0"} {
      error "$name is placed [$part getOrient], not R0"
    }
    lassign [$part getOrigin] origin_x origin_y
    set crossings {}
    foreach pin [[[$part getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] ne $m5} {
          continue
        }
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          set left [expr {max($x1, [$shape xMin] + $origin_x)}]
          set right [expr {min($x2, [$shape xMax] + $origin_x)}]
          set bottom [expr {max($y1, [$shape yMin] + $origin_y)}]
          set top [expr {min($y2, [$shape yMax] + $origin_y)}]
          if {$left < $right && $bottom < $top} {
            dict set crossings "$left $bottom" [list $left $bottom $right $top]
          }
        }
      }
    }
    set count 0
    dict for {corner crossing} $crossings {
      lassign $crossing left bottom right top
      set load [odb::dbInst_create $block [load_master $net_name $use [expr {$right - $left}] [expr {$top - $bottom}]] \
        load_${name}_${net_name}_[incr count]]
      $load setLocation $left $bottom
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      puts $loads [format "%s\t%s\t%s\t%.4f\t%.4f" [$load getName] $name $net_name \
        [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
    }
    puts "$name $net_name: $count crossings"
  }
}
close $loads

write_db $out/loads.odb
puts "LOADS WRITTEN"
