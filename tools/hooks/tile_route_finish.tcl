# Mend the markers that detailed routing left, then repair setup and hold on extracted wires,
# routing and extracting again after each round. The global route stage has already mended the
# library's slew limits, and repair_design here buffered over a thousand nets for slew aims of
# its own in every round, each of which then lost setup and was undone (run 12), so it is left out.
# Setup repair takes out no buffer, so that every input keeps its own.
# The hold margin is 5 ps because sign-off read the tile's scan hops between gated branches 3.4 ps below
# this timer in layout run 17 (-1.2 ps against +2.1 ps). Repair's own routing can leave markers, which the
# last call mends.
finish_route
repair_routed_timing -hold_margin 5 -hold_args $::hold_repair_options -skip_design -repair_args -skip_buffer_removal \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
finish_route
