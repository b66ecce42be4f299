source flow/common.tcl
open_timed_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# Along the global routes, which the database keeps
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED)
estimate_parasitics -placement
check_flow_rules 1
save_stage

extract_corners route
report_corners route
