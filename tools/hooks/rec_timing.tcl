# Timing hook of release 1.2's layouts, chosen by PART_TIMING_HOOK. Sign-off times by the libraries' tables
# alone, with the constraints' derates and nothing else, and so do this hook's repairs and reports: the
# router's aim for such a sign-off is -placed on estimated wires and -plain once the wires are routed. Release
# 1.0's hook (part_timing.tcl) keeps the default aim, whose coupling, 1.04 late factor and stacked inputs read
# setup about 150 ps and hold about 30 ps below sign-off on that partition.

# Estimates foretell the extraction of the platform's rules.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# A database whose signal nets carry routed wires is timed as routed.
proc rec_design_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
if {[rec_design_is_routed]} {
  set_signoff_aim -plain
} else {
  set_signoff_aim -placed
}

# Port buffers stay through every repair.
set_opt_config -keep_port_buffers 1

# Options of every hold repair.
source [file dirname [info script]]/hold_options.tcl
