set constraint_mode shift

# Shift mode holds scan_en high: the flops form their chains and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rtr_tile.sdc]
