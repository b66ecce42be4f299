source flow/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS AND REPAIR
# Every port that switches gets a buffer; the scan enable and the stitched
# chains get their buffers and sizes from repair_design.
buffer_ports
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Only for a design that sets a number of passes. The top is synthesized
# without the partitions' timing models, so its paths to and from them are
# sized here, before legalization.
set repair_passes [expr {[info exists ::env(SETUP_REPAIR_PASSES)] ? $::env(SETUP_REPAIR_PASSES) : 0}]
if {$repair_passes > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes $repair_passes
}

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect
check_flow_rules 1

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build_dir/reports/detail_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build_dir/reports/detail_hold.rpt
report_wns > $build_dir/reports/detail_summary.rpt
report_tns >> $build_dir/reports/detail_summary.rpt
report_design_area >> $build_dir/reports/detail_summary.rpt
save_stage
