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

# From the clock tree on, every stage times three corners in one session:
# setup at SS, hold at SS, TT and FF.
proc read_corner_views {} {
  define_corners ss tt ff
  foreach {corner libs} [list ss $::env(LIB_FILES) tt $::env(TYP_LIB_FILES) ff $::env(FAST_LIB_FILES)] {
    foreach lib [concat $libs $::env(EXTRA_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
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

# Hooks of the layout tool, which the tool make include names, with the
# settings of its own that a stage applies once its database is read
proc tool_settings {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc open_stage {} {
  read_views
  read_db $::env(STAGE_INPUT)
  tool_settings
  read_constraints
}

# Behind the tree the port budgets follow the registers' mean clock arrival,
# so the constraints are read with the tree marked as built. The flow leaves
# scan_en free, unlike the functional mode, so that it gets a buffer tree and
# the scan paths get hold repair; the shift mode's own constraints hold it
# at sign-off.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]

  # The layout tool also times the forwarded clock as data at its own port,
  # against the divider's gate, where the sign-off timer sees no path. The
  # flow cuts that path, so that hold repair leaves the clock alone.
  set_false_path -to [get_ports $::env(FORWARDED_CLOCK_PORT)]
}

proc open_timed_stage {} {
  read_corner_views
  read_db $::env(STAGE_INPUT)
  tool_settings
  read_built_constraints
}

# One extraction of the routed wires serves the three corners, which differ
# by their cells' libraries. It goes after save_stage, since it drops the
# router's patches from the database.
proc extract_corners {name} {
  global build_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build_dir/$name.spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# A call of the detailed router ends once its count of violations no longer
# falls, and a further call goes on from its wires: at the top the first
# call left 129 and the second none (run 013).
proc route_in_detail {drc_report} {
  for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED)
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} {
      return
    }
  }
  reroute_violations $drc_report
}

# Where the router's calls stall on a few crowded spots, the wires of the
# nets in the remaining violations are taken out and routed again from
# their guides. Run 020's repair round stalled at 40, 12 and 10 violations,
# all within 10 um beside one memory. Run 022's route stalled at 45 to 48
# on the memories' pin edges, where the nets in violation alone found the
# same tracks again, so the nets of every pin within 2 um of a violation
# are taken out with them.
proc reroute_violations {drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set nets {}
    foreach name [regexp -all -inline {net:\S+} $text] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    if {[dict size $nets] == 0} {
      return
    }
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                          [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
    foreach inst [$block getInsts] {
      set outline [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$outline xMax] < $x0 || [$outline xMin] > $x1 || [$outline yMax] < $y0 || [$outline yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          set pin [$iterm getBBox]
          if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "violations left: wires of [dict size $nets] nets taken out"
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED)
  }
}

# Worst setup slack at SS and worst hold slack at each corner, with the
# paths behind them
proc report_corners {name} {
  global build_dir
  set summary [open $build_dir/reports/${name}_summary.rpt w]
  foreach corner {ss tt ff} {
    puts $summary [format "%s setup %.1f tns %.1f hold %.1f tns %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
  report_design_area >> $build_dir/reports/${name}_summary.rpt
  report_checks -path_delay max -scene ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    > $build_dir/reports/${name}_setup.rpt
  foreach corner {ss tt ff} {
    report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      > $build_dir/reports/${name}_hold_$corner.rpt
  }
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

# A level's own additions to these procedures, where it has any
if {[file exists flow/$design/level.tcl]} {
  source flow/$design/level.tcl
}
