# Opening and saving a stage. Every stage runs in its own session, reads the
# database of the stage before it and writes its own as .odb and .def.

set design    $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
file mkdir $build_dir/reports

proc read_views {} {
  foreach lib [concat $::env(LIB_FILES) $::env(EXTRA_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEF)] {
    read_lef $lef
  }
}

# The constraints are read again in every session, since the database keeps
# none. Wire values follow the platform's correlation, with the M8 and M9
# values of the extraction rules, which the platform leaves out.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Hooks of the layout tool, which the tool make include names
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc open_stage {} {
  read_views
  read_db $::env(STAGE_INPUT)
  read_constraints
}

proc save_stage {} {
  global build_dir stage
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# The checks that end the flow early: every endpoint constrained and, once
# the cells are legalized, every instance legally placed with its supply pins
# on the grid.
# Constraints that name nothing stop the run where they are read.
proc check_flow_rules {legal} {
  global build_dir stage
  set report $build_dir/reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
  }
  if {$legal} {
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}
