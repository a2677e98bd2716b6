set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(SDC_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES AND NETLIST OF THIS CORNER
# One corner a session, as sign-off reads them, because the register nearest the mean arrival is found
# at the session's own corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}

set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${kit_corner}_nldm] $family]
  }
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}

read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_LEVEL)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# Parasitics first and the tree taken as built, as sign-off reads the mode files. The markers let the
# comparison find every message of the read.
set ::clock_tree_built 1
set view_corner $corner
puts "SDC READ BEGIN $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "SDC READ FAILED $message"
  exit 1
}
puts "SDC READ END"
write_sdc -no_timestamp -digits 4 $out/effective.sdc

# REFERENCE PIN AND ITS ARRIVAL
# A pin's arrival can be read only once the timing graph is built.
report_worst_slack -max -digits 2
set reference none
set arrival none
if {[info exists outside] && [set at [lsearch -exact $outside -reference_pin]] >= 0} {
  set pin [get_pins [lindex $outside $at+1]]
  set reference [get_full_name $pin]
  set arrival [format %.2f [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
}
set record [open $out/reference.tsv w]
puts $record "corner\tmode_file\treference_pin\tarrival_ps"
puts $record "$corner\t[file tail $::env(SDC_FILE)]\t$reference\t$arrival"
close $record

# PORTS AND UNCONSTRAINED ENDPOINTS
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set ports [open $out/ports.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $ports "$name\t[get_property $port direction]\t[expr {$name in $sources}]"
}
close $ports
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
