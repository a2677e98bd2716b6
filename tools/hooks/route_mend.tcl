# Mend the markers that a detailed route left with laypnr's own command; ::route_markers_left holds the count
# that remains, for the calling script to act on. ::route_mend_args, where the caller sets it, passes
# finish_route's options (such as the layers on which vias stay inside their pins).
if {![info exists ::route_mend_args]} {
  set ::route_mend_args {}
}
set ::route_markers_left [finish_route {*}$::route_mend_args]
puts "route mend: $::route_markers_left markers left"
