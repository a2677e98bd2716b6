# Every endpoint's worst slack at CORNER on SIDE (max for setup, min for hold), one row each, into FILE, as
# the correlation comparisons read them.
proc write_endpoint_slacks {corner side file} {
  set table [open $file w]
  puts $table "side\tendpoint\tslack_ps\tstartpoint"
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    puts $table [format "%s\t%s\t%.2f\t%s" $side [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  close $table
}
