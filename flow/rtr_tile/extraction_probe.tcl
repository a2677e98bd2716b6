# EXTRACTION PROBE
# Reads the final tile at FF alone, with the functional constraints, once with the flow's own parasitics
# or with those that the sign-off run extracted (one session each), and prints the worst hold slack and the clock
# arrival at the worst endpoint's register for each. It compares the two extractions, and judges
# nothing: sign-off's own timing stands as it is.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_FF_nldm] $family]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PART_VIEWS)/rtr_part_ff.lib
read_db $::env(PROBE_DB)

set spef $::env(PROBE_SPEF)
if {![file exists $spef]} { error "extraction probe: no parasitics at $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
if {$path eq ""} { error "extraction probe: no hold path" }
set end [get_property $path endpoint]
set register [get_pins -quiet [get_name [$end instance]]/CLK]
puts [format "extraction probe, %s parasitics: worst hold at FF %+.3f ps at %s, clock at its register %.3f ps" \
  $::env(PROBE_LABEL) [get_property $path slack] [get_full_name $end] \
  [expr {$register eq "" ? "nan" : [get_property $register arrival_min_rise]}]]
