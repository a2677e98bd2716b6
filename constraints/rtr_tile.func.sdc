set constraint_mode func

# Functional mode holds scan_en low: the scan flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rtr_tile.sdc]
