set design  $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Standard cells come first, since the first file sets the units (ps, fF).
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}

# REGISTERS
# Every register of the RTL keeps its cell and its name, and none holds the
# complement of its value, so that sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units stay grouped under their instance names for the cell count, and logic
# is still optimized across their borders. Small modules (wrappers and the
# clock divider) are flattened, so their cells carry the flat names that the
# constraints use.
set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_MIN_SIZE)

# Port budgets count from the registers' mean clock arrival, so the clock
# tree is taken to add no latency at the ports.
set_layout_estimate -figures {latency 0 latency_buffers 0 latency_growth 0}

# PERIOD
# Mapped for speed, but no faster than the clock less the margin that the
# clock tree and wires will take.
set_free_period -least $::env(SYNTH_LEAST_PERIOD) -variable clk_mc_period

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $design -include $::env(VERILOG_INCLUDE_DIRS) {*}$blackboxes {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# The RTL places every clock gate. The divider's matched gate is always open
# and would otherwise become a wire.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
synthesize -goal $::env(SYNTH_GOAL) -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$design.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
