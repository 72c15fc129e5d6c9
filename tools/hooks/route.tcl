# repair on extracted wires, rerouting each round, where the estimates of
# the earlier stages miss the sram data wires
repair_routed_timing -rounds 2 -setup_margin 0.2 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
