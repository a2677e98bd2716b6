# Mend the markers that a detailed route left, with the router's own command, and stop the run if any remain.
set left [finish_route]
puts "route mend: $left markers left"
if {$left > 0} {
  error "route mend: $left markers left after finish_route"
}
