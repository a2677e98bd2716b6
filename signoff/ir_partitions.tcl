set out $::env(IR_OUT)
set net_name $::env(NET)
read_db $out/loads.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# RESISTANCES
# The platform's RC file gives resistance per um of wire at the layer's own width and per via cut, in
# the Liberty's unit. The solver takes ohm per square and ohm per cut.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
      $layer setResistance [expr {$value * $::env(OHMS_PER_UNIT) * [ord::dbu_to_microns [$layer getWidth]]}]
    } else {
      $layer setResistance [expr {$value * $::env(OHMS_PER_UNIT)}]
    }
  }
}
close $rc_file

set layers {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      foreach via_box [$via getBoxes] {
        dict set layers [[$via_box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
}
foreach name [lsort [dict keys $layers]] {
  set ohms [[$tech findLayer $name] getResistance]
  puts [format "resistance %s %.4g" $name $ohms]
  if {$ohms <= 0} {
    error "layer $name of $net_name has no resistance"
  }
}

# FEED POINTS
# The net is fed over its block pins, which the tile's grid puts on its top supply layer alone.
set feeds 0
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $::env(FEED_LAYER)} {
        error "pin [$port getName] of $net_name has a shape on [[$box getTechLayer] getName]"
      }
      incr feeds
    }
  }
}
if {$feeds == 0} {
  error "$net_name has no block pins"
}
puts "feeds $net_name $feeds shapes on $::env(FEED_LAYER)"

# SUPPLIES
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(SUPPLY_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# INSTANCE POWER
# Every instance gets a figure, zero included, because the solver would otherwise ask the timer, which has no
# Liberty in this session.
set power_file [open $out/power_$net_name.tsv]
gets $power_file
set powers {}
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name watts
  dict set powers $name $watts
}
close $power_file
set missing {}
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    lappend missing $name
    continue
  }
  set watts [dict get $powers $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
if {[llength $missing] > 0} {
  error "[llength $missing] instances have no power figure: [lrange $missing 0 4]"
}
puts [format "power %s %.6e W over %d instances" $net_name $total [llength [$block getInsts]]]

# SOLVE
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
puts "SOLVED $net_name"
