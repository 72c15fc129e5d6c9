# repair on extracted wires, rerouting each round, where the estimates of
# the earlier stages miss the sram data wires
repair_routed_timing -rounds 3 -setup_margin $routed_setup_margin -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 10 -cap_margin 10] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
