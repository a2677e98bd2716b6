# Layers of the nets that pass the monitor keep-out; global_route.tcl gives the two lists. The
# queue-depth hop may use M4 away from the keep-out, where M1 to M5 are blocked.
if {[llength $band_nets]} {
  set_net_routing -layers M4-M7 [get_nets $band_nets]
}
if {[llength $beside_nets]} {
  set_net_routing -layers M2-M4 [get_nets $beside_nets]
}
