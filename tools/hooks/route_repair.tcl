# repair on extracted wires of the routed design, then route and extract again, round by round
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
