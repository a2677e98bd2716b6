# AIM CHOICE BY STAGE
# A partition database of the placement or the clock tree stage (CORRELATION_DB), timed as that stage times
# it on estimated wires, under the aim CORRELATION_AIM (tools/hooks/correlation_aim.tcl over release 1.0's
# hook: flow keeps the default aim, placed and off as named). One corner a session: setup at SS, hold at FF.
# Writes every endpoint's worst slack to CORRELATION_OUT/ends.tsv.
set timing_corner $::env(CORRELATION_CORNER)
set out $::env(CORRELATION_OUT)
file mkdir $out
set ::env(CORNERS) $timing_corner
set ::env(RESULTS_DIR) $out
set ::env(REPORTS_DIR) $out
source $::env(FLOW_DIR)/rtr_part/setup.tcl
read_db $::env(CORRELATION_DB)
set built [expr {$::env(CORRELATION_STAGE) ne "place"}]
if {$built} {
  set ::clock_tree_built 1
}
load_constraints
source $::env(CORRELATION_HOOK)
if {$built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set side [expr {$timing_corner eq "ff" ? "min" : "max"}]
source $::env(FLOW_DIR)/common/endpoints.tcl
write_endpoint_slacks $timing_corner $side $out/ends.tsv
puts [format "correlation %s: worst %s slack %.2f ps" [file tail $out] $side [worst_slack -corner $timing_corner -$side]]
