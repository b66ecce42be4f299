source flow/common.tcl
source flow/held_ports.tcl
open_timed_stage

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_flow_rules 1

# The DEF, netlist and database are written before extraction, which would
# drop the router's patches from the database.
save_stage

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/final.spef
}
report_corners final
report_clock_skew > $build_dir/reports/final_skew.rpt
free_held_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_limits.rpt
hold_held_ports
