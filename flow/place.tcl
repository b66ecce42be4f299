source flow/common.tcl
open_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GROUPS
# Regions that a level keeps some of its units in, where it has any
if {[info procs place_groups] ne ""} {
  place_groups
}

# GLOBAL PLACEMENT
# Timing-driven, on the slow corner. The scan enable's fan-out is left to
# repair_design, which gives it a buffer tree.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
repair_design
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build_dir/reports/place_setup.rpt
report_wns > $build_dir/reports/place_summary.rpt
report_tns >> $build_dir/reports/place_summary.rpt
report_design_area >> $build_dir/reports/place_summary.rpt
save_stage
