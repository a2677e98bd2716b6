# Layers of the nets that pass the monitor keep-out; global_route.tcl gives the two lists.
if {[llength $band_nets]} {
  set_net_routing -layers M6-M7 [get_nets $band_nets]
}
if {[llength $beside_nets]} {
  set_net_routing -layers M2-M4 [get_nets $beside_nets]
}
