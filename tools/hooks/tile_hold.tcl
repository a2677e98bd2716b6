# Hold on extracted wires in a session of the fast corner; setup is left to the sessions that load the
# slow corner.
repair_routed_timing -hold_margin 3 -hold_args $::hold_repair_options -skip_design \
  -repair_args -skip_buffer_removal -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
finish_route
