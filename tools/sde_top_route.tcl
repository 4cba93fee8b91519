# Layout tool repair of the routed top

# Repair setup and hold on extracted parasitics and route the changes, so that
# the stages before routing need only a small hold margin. Each round that
# loses is taken back. The hold margin of 8 ps is sign-off's 5 ps target and
# up to 2 ps by which this repair's own extraction reads the worst hold ends at
# FF above sign-off's (runs/timer_correlation.rst). Only ends that miss it are
# padded.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds 3 -hold_margin 8 -hold_args {-hold_missed_only} -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
