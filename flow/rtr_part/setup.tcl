set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# CORNERS AND LIBERTY
# Macro views are typical only, so every corner reads the same file and the SDC derates them.
set corner_tag {ss SS ff FF tt TT}
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    set v [string map {VT {}} $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# CELLS KEPT OUT OF REPAIR
# Hold delay cells (HB*) stay free although the platform bars every weak cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
unset_dont_use {HB*xp67_ASAP7*}

# CONSTRAINTS
proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock wire value is for M3; the tree is routed on M4 and M5.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(TIMING_HOOK)
}
