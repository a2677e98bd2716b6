# Mend the markers that detailed routing left, even out the routed clock tree, which routing moved
# by up to 32 ps at the port registers, then repair setup and hold on extracted wires, routing and
# extracting again after each round.
finish_route
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
repair_routed_timing -hold_margin 0 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
