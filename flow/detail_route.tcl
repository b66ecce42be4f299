source flow/common.tcl
open_timed_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# Along the global routes, which the database keeps. A call ends once its
# count of violations no longer falls, and a further call goes on from its
# wires: at the top the first call left 129 and the second none (run 013).
set drc_report $build_dir/reports/route_drc.rpt
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED)
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}
estimate_parasitics -placement
check_flow_rules 1
save_stage

extract_corners route
report_corners route
