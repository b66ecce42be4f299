source flow/common.tcl
open_timed_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# GLOBAL ROUTE
# The M6 blockages of the floorplan keep a third of the M6 tracks free for
# the top's spine, so the router sees them as full. The route must end
# without overflow; a congested die stops here rather than in detailed
# routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# PIN EDGES
# A level may take tracks off in front of its memories' pin edges, where
# every pin climbs from M4 through M5 to M6 within a few um of the edge and
# through routes then crowd the pins' own nets off their tracks.
if {[info exists ::env(PIN_EDGE_ADJUSTMENT)] && $::env(PIN_EDGE_ADJUSTMENT) > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(PIN_EDGE_REACH) * $dbu}]
  set edges 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::env(PARTITION_NAME)} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm getBBox
    }]
    if {[llength $pins] == 0} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]
    set area [list [expr {double($x0 - $reach) / $dbu}] [expr {double($y0) / $dbu}] \
                   [expr {double($x1 + $reach) / $dbu}] [expr {double($y1) / $dbu}]]
    foreach layer $::env(PIN_EDGE_LAYERS) {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $::env(PIN_EDGE_ADJUSTMENT)
    }
    incr edges
  }
  puts "pin edges: $edges macros, tracks on $::env(PIN_EDGE_LAYERS) reduced by $::env(PIN_EDGE_ADJUSTMENT) within $::env(PIN_EDGE_REACH) um"
}
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt

# TIMING REPAIR
# On the global routes' wires, at every corner, of setup and hold (all), of
# setup alone (setup) or of nothing (none), as the level asks. The changed
# nets are routed again incrementally.
estimate_parasitics -global_routing
report_corners groute_before_repair
if {$::env(GROUTE_REPAIR) ne "none"} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  if {$::env(GROUTE_REPAIR) eq "all"} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion.rpt
}
check_flow_rules 1

# ASAP7 has no antenna rules, so no diodes are placed.
estimate_parasitics -global_routing
report_corners groute
report_clock_skew > $build_dir/reports/groute_skew.rpt
save_stage

# Detailed routing follows only where setup is nearly met and hold is met,
# or missed by no more than the level leaves to its repair round on the
# routed design: a wider miss is mended on the placement, where it is
# cheaper. A level that leaves hold to the routed design is held to setup
# alone.
set setup [worst_slack -max -corner ss]
set hold [tcl::mathfunc::min {*}[lmap corner {ss tt ff} { worst_slack -min -corner $corner }]]
if {$setup < $::env(ROUTE_LEAST_SETUP) ||
    ($::env(GROUTE_REPAIR) eq "all" && $hold < $::env(ROUTE_LEAST_HOLD))} {
  error [format "global route: setup %.1f ps, hold %.1f ps; not routed in detail" $setup $hold]
}
