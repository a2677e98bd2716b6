# Release 1.2's repair on the routed wires of the flow's own extraction, timed as routed (-plain). The last
# repair, on sign-off's extraction, follows in a stage of its own.
set_signoff_aim -plain
source [file dirname [info script]]/part_route.tcl
