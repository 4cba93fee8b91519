# Layout tool repair of the routed top

# Repair setup and hold on extracted parasitics and route the changes, so that
# the stages before routing need only a small hold margin. Each round that
# loses is taken back.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds 3 -hold_margin 2 -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
