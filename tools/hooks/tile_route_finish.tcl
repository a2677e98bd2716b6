# Mend the markers that detailed routing left, then repair setup and hold on extracted wires,
# routing and extracting again after each round. The global route stage has already mended the
# library's slew limits, and repair_design here buffered over a thousand nets for slew aims of
# its own in every round, each of which then lost setup and was undone (run 12), so it is left out.
# Setup repair takes out no buffer, so that every input keeps its own.
# The hold margin is 10 ps because sign-off reads hold at FF below this timer: by 3.4 ps on the base
# tile's scan hops in layout run 17, and by 8.5 ps on the shrunk tile's input ports in its run 2, where
# the clock arrives later behind the port registers' gates. Repair's own routing can leave markers,
# which the last call mends. A release whose last repair is timed on sign-off's own extraction gives a
# smaller margin in TILE_ROUTED_HOLD_MARGIN.
set routed_hold_margin 10
if {[info exists ::env(TILE_ROUTED_HOLD_MARGIN)] && $::env(TILE_ROUTED_HOLD_MARGIN) ne ""} {
  set routed_hold_margin $::env(TILE_ROUTED_HOLD_MARGIN)
}
finish_route
repair_routed_timing -hold_margin $routed_hold_margin -hold_args $::hold_repair_options -skip_design -repair_args -skip_buffer_removal \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
finish_route
