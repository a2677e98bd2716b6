# One corner a session, on the given parasitics and the functional constraints, as the sign-off timer reads them.
source $::env(FLOW_DIR)/common/eco.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set kit_corner [string toupper $corner]
set_thread_count $::env(THREADS)
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${kit_corner}_nldm] $family]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PART_VIEWS)/rtr_part_$corner.lib
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# MASTER TABLE CLOCK PINS
# The macros' clock pins, then every pin on the clock net that feeds their buffers or gates, since the
# registers there see the gates' load.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32"] -filter "is_clock"]
set leaf_pins {}
set gates {}
foreach pin $macro_pins {
  set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  if {[string match ICG* [get_property $driver ref_name]]} {
    lappend gates $driver
  }
  set input [get_pins -quiet "[get_full_name $driver]/A [get_full_name $driver]/CLK"]
  lappend leaf_pins {*}[get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]
}
set header [expr {![file exists $::env(CLOCK_TABLE)]}]
set channel [open $::env(CLOCK_TABLE) a]
if {$header} {
  puts $channel [join {corner pin driver late_ps early_ps slew_ps} \t]
}
write_sram_clock_rows $channel $corner [concat $macro_pins [lsort -unique $leaf_pins]]
close $channel

# GATE ENABLES
# Setup and hold slack at each gate's ENA and SE pin; scan_en is held by case analysis in both modes, so
# SE reads no check.
set header [expr {![file exists $::env(CLOCK_SLACKS)]}]
set channel [open $::env(CLOCK_SLACKS) a]
if {$header} {
  puts $channel [join {corner pin setup_ps hold_ps} \t]
}
foreach gate $gates {
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$name]
    set slacks [lmap property {slack_max slack_min} {
      set slack [get_property $pin $property]
      expr {abs($slack) > 1e6 ? "none" : [format %.1f $slack]}
    }]
    puts $channel [join [list $corner [get_full_name $pin] {*}$slacks] \t]
  }
}
close $channel
