source $::env(FLOW_DIR)/rtr_part/setup.tcl
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
tee -variable sdc_log {load_constraints}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing|keeps nothing)} $line]} {
    lappend failures "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
set summary "check_setup failed"
set constrained [tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}]
if {!$constrained} {
  regexp -line {^.*unconstrained endpoints.*$} $setup_log summary
  lappend failures "unconstrained endpoints: $summary"
}

# MACROS
# Each macro is fixed, R0 or mirrored about y, on the manufacturing grid, inside the core, below the
# shrunk north edge, and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shrunk_top [expr {[$core yMax] - $::env(SHRINK_ROWS) * $row_height}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  lappend failures "macros: [llength $macros] found, 12 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > $shrunk_top} {
    lappend failures "macro $name lies outside the core or above the shrunk north edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

# VERDICT
set report [open $reports/3_checks.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report
if {[llength $failures] > 0} {
  error "[llength $failures] failures, the first: [lindex $failures 0]"
}
puts "checks: constraints, endpoints, macros and supplies pass"
