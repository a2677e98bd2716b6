source [file dirname [info script]]/rec_timing.tcl

# The shrunk revision keeps the base's logic gate for gate: repair may size, buffer and clone, and
# rebuilds no cone of logic.
set_opt_config -keep_logic 1
