# FLOW AGAINST SIGN-OFF AT THE FINAL STAGE
# A level's final database timed as release 1.2's last stage reads it: the flow's extraction of the final
# layout for the nets that the last repair routed again, and sign-off's extraction of the repaired start for
# every other net (CORRELATION_SPEF and the per-corner files in CORRELATION_MERGED), the mode's constraints
# read before and after the parasitics, and the router's sign-off aim off. One corner a session: setup at SS,
# hold at FF. Writes every endpoint's worst slack to CORRELATION_OUT/ends.tsv.
set level $::env(CORRELATION_LEVEL)
set timing_corner $::env(CORRELATION_CORNER)
set out $::env(CORRELATION_OUT)
file mkdir $out
if {$level eq "rtr_part"} {
  set ::env(CORNERS) $timing_corner
  set ::env(RESULTS_DIR) $out
  set ::env(REPORTS_DIR) $out
  source $::env(FLOW_DIR)/rtr_part/setup.tcl
} else {
  source $::env(FLOW_DIR)/rtr_tile/setup.tcl
}
set tag [string toupper $timing_corner]

proc read_parasitics {} {
  read_spef -corner $::timing_corner $::env(CORRELATION_SPEF)
  read_spef -corner $::timing_corner $::env(CORRELATION_MERGED)/$::tag.spef
}
read_db $::env(CORRELATION_DB)
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
read_parasitics
source $::env(CORRELATION_HOOK)
tee -file $out/annotation.rpt -quiet {report_parasitic_annotation -report_unannotated}

set side [expr {$timing_corner eq "ff" ? "min" : "max"}]
source $::env(FLOW_DIR)/common/endpoints.tcl
write_endpoint_slacks $timing_corner $side $out/ends.tsv
puts [format "correlation %s %s: worst %s slack %.2f ps" $level [file tail $out] $side \
  [worst_slack -corner $timing_corner -$side]]
