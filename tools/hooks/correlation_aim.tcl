# The flow's stages time with the place-and-route tool's sign-off aim, which the hook of the constraints sets
# to -share 1.04 -early 1 -coupling 2 -stacks 1 -ports 1. Off, the tool times by the libraries' tables alone,
# as the sign-off timer does. share, coupling and stacks take one factor at a time back to the tables. placed
# and plain are the aims that the tool gives for a sign-off by tables alone, on estimated and on routed wires.
switch $::env(CORRELATION_AIM) {
  flow {}
  off { set_signoff_aim -off }
  share { set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 1 -ports 1 }
  coupling { set_signoff_aim -share 1.04 -early 1 -coupling 1 -stacks 1 -ports 1 }
  stacks { set_signoff_aim -share 1.04 -early 1 -coupling 2 -stacks 0 -ports 1 }
  placed { set_signoff_aim -placed }
  plain { set_signoff_aim -plain }
  default { error "correlation: no aim named $::env(CORRELATION_AIM)" }
}
puts "correlation aim: $::env(CORRELATION_AIM)"
