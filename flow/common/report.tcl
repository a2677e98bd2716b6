# STAGE REPORT
# Worst setup slack at the slow corner, hold at the fast one, their totals, area and the worst paths.
proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set summary [format "%s: setup WNS %.1f ps TNS %.1f ps (%s), hold WNS %.1f ps TNS %.1f ps (%s)" $name \
    [worst_slack -max -corner $slow] [total_negative_slack -max -corner $slow] $slow \
    [worst_slack -min -corner $fast] [total_negative_slack -min -corner $fast] $fast]
  puts $summary
  set channel [open $file w]
  puts $channel $summary
  close $channel
  tee -append -file $file -quiet report_design_area
  tee -append -file $file -quiet "report_checks -path_delay max -corner $slow -group_path_count 5 -format full_clock_expanded -fields \{slew cap fanout\} -digits 1"
  tee -append -file $file -quiet "report_checks -path_delay min -corner $fast -group_path_count 3 -format full_clock_expanded -digits 1"
  tee -append -file $file -quiet "report_check_types -max_slew -max_capacitance -max_fanout -violators"
}

# KEY PATHS
# The flowlet forward loop closes in stage 8 on the write-back registers, and the queue-depth pull
# ends on the stage-5 load registers.
proc report_key_paths {name} {
  set file $::env(REPORTS_DIR)/${name}_key_paths.rpt
  set corner [lindex $::env(CORNERS) 0]
  set forward [get_pins {u_flowlet_pipe.write_entry*/D u_flowlet_pipe.write_valid*/D}]
  set pull [get_pins u_path_select.load5*/D]
  set format {-path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  tee -file $file -quiet [list report_checks -corner $corner -to $forward {*}$format]
  tee -append -file $file -quiet [list report_checks -corner $corner -to $pull {*}$format]
  tee -append -file $file -quiet [list report_checks -corner $corner -from [get_ports qd_depth*] {*}$format]
}
