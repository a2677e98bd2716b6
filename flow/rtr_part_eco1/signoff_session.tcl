# One corner and one mode a session, on sign-off's parasitics, as the sign-off timer reads them.
source $::env(FLOW_DIR)/rtr_part/setup.tcl
read_db $::env(CLOCK_DB)
set corner [lindex $::env(CORNERS) 0]
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $::env(CLOCK_SPEF)
source $::env(ECO_TIMING_HOOK)
