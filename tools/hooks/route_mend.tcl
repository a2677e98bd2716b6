# Mend the markers that a detailed route left with laypnr's own command; ::route_markers_left holds the count
# that remains, for the calling script to act on.
set ::route_markers_left [finish_route]
puts "route mend: $::route_markers_left markers left"
