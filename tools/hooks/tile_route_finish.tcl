# Mend the markers that detailed routing left, then repair setup and hold on extracted wires,
# routing and extracting again after each round.
finish_route
repair_routed_timing -hold_margin 0 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
