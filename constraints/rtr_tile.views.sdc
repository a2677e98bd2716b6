set constraint_mode views

source [file join [file dirname [info script]] rtr_tile.sdc]
