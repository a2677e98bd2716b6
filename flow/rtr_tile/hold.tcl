source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage 5_route

# HOLD AT THE FAST CORNER ALONE
# The port budgets count from the register of mean clock arrival, which the constraints pick in each
# session. With both corners loaded the flow's pick is not that of a session at FF, and the flow read
# the shrunk tile's port hold at FF 8.5 ps better than sign-off (+5.1 against -3.4 ps). Hold is
# repaired once more in a session of the fast corner, which picks as sign-off does.
source $hooks/tile_hold.tcl

write_db $build/5_2_hold.odb
