# SETTINGS
# The settings of config.mk win over the environment, which may hold the partition's.
set settings [open [file dirname [info script]]/config.mk]
foreach line [split [read $settings] \n] {
  if {[regexp {^([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $settings

set platform $::env(PLATFORM_DIR)
set build $::env(TILE_BUILD)
set hooks $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(PART_VIEWS)/rtr_part.lef

define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${kit_corner}_nldm] $family]
    }
  }
  # The memory has a typical view only; the constraints derate it.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $::env(PART_VIEWS)/rtr_part_${corner}.lib
}

# Every stage after the first starts from the previous stage's database.
proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(TILE_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Small cells of the kit are barred for pin access, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
