source flow/common.tcl
open_timed_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# Along the global routes, which the database keeps
route_in_detail $build_dir/reports/route_drc.rpt
estimate_parasitics -placement
check_flow_rules 1
save_stage

extract_corners route
report_corners route
