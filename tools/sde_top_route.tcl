# Layout tool repair of the routed top

# Repair setup and hold on extracted parasitics and route the changes, so that
# the stages before routing need only a small hold margin. Each round that
# loses is taken back. The hold margin of 8 ps is sign-off's 5 ps target and
# the 3 ps by which sign-off read the closing layout's worst hold ends below
# this repair's own extraction, once the port budgets were widened for the
# reference register's derate (constraints/sde_top.sdc).
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds 3 -hold_margin 8 -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
