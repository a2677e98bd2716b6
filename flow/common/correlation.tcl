set out $::env(CORRELATION_OUT)
set timing_corner $::env(CORRELATION_CORNER)
file mkdir $out

# SESSION
# A flow session holds both corners and reads the parasitics after the constraints, as the final stage does.
# A sign-off session holds one corner and reads them before the constraints too, as sign-off's timing run
# does. Only the port budgets feel the difference, because the constraints place them at the mean clock
# arrival that the session sees when it reads them.
if {$::env(CORRELATION_SESSION) eq "flow"} {
  set corners {ss ff}
} else {
  set corners [list $timing_corner]
}

# LIBRARIES
# Sign-off's set is the list that its timing script of each corner reads, taken from that script with its run
# folder moved to where the run now lies.
proc signoff_libraries {script_file} {
  set script [open $script_file]
  set text [read $script]
  close $script
  if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libraries]
      || ![regexp {set ::so::here "([^"]+)"} $text -> run_folder]} {
    error "correlation: no library list in $script_file"
  }
  set old_root [file dirname [file dirname [file dirname $run_folder]]]
  set new_root [file dirname [file dirname [file dirname [file dirname [file normalize $script_file]]]]]
  set found {}
  foreach library $libraries {
    set library [string map [list $old_root $new_root] $library]
    if {![file exists $library]} {
      error "correlation: sign-off library $library is missing"
    }
    lappend found $library
  }
  return $found
}

if {$::env(CORRELATION_LIBS) eq "flow"} {
  set ::env(CORNERS) $corners
  set ::env(RESULTS_DIR) $out
  set ::env(REPORTS_DIR) $out
  source $::env(FLOW_DIR)/rtr_part/setup.tcl
} else {
  define_corners {*}$corners
  foreach lib_corner $corners {
    set script [string map [list @ [string toupper $lib_corner]] $::env(CORRELATION_LIBS)]
    foreach library [signoff_libraries $script] {
      read_liberty -corner $lib_corner $library
    }
  }
  proc load_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(TIMING_HOOK)
  }
}

# DESIGN, CONSTRAINTS AND PARASITICS
read_db $::env(CORRELATION_DB)
if {$::env(CORRELATION_SESSION) ne "flow"} {
  read_spef $::env(CORRELATION_SPEF)
}
set ::clock_tree_built 1
load_constraints
source $::env(CORRELATION_HOOK)
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATION_SPEF)
tee -file $out/annotation.rpt -quiet {report_parasitic_annotation -report_unannotated}

# EVERY ENDPOINT
# Setup is read at the slow corner and hold at the fast one, so each session writes only its own side.
set side [expr {$timing_corner eq "ff" ? "min" : "max"}]
set table [open $out/ends.tsv w]
puts $table "side\tendpoint\tslack_ps\tstartpoint"
foreach path [find_timing_paths -corner $timing_corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
  puts $table [format "%s\t%s\t%.2f\t%s" $side [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $table

# PATHS COMPARED STEP BY STEP
set format {-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1}
set report $out/paths.rpt
file delete $report
# Each endpoint's worst path first, then the path from the register that sign-off finds worst there, so that
# the same cells can be set side by side.
foreach pin $::env(CORRELATION_PINS) start $::env(CORRELATION_STARTS) {
  tee -append -file $report -quiet [list report_checks -corner $timing_corner -path_delay $side -to [get_pins $pin] {*}$format]
  tee -append -file $report -quiet [list report_checks -corner $timing_corner -path_delay $side -from [get_cells $start] \
    -to [get_pins $pin] {*}$format]
}
puts [format "correlation %s: worst %s slack %.2f ps" [file tail $out] $side [worst_slack -corner $timing_corner -$side]]
