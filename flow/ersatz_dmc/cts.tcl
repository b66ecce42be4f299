source flow/common.tcl
source flow/ersatz_dmc/timing.tcl
read_corner_views
read_db $::env(STAGE_INPUT)
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [$block findNet clk_mc]

# MEMORY CLOCK PINS
# The tree builder puts the memories on the partitions' tree, which it
# clocks about 240 ps early for their internal insertion. The memories have
# none, so their clock pins leave clk_mc for the build.
set memory_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(MEMORY_CELLS) $master] >= 0} {
    lappend memory_pins $iterm
  } elseif {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
    lappend register_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "memory clock pins off clk_mc: [llength $memory_pins]"

# TREE
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)

# Each memory clock pin joins the leaf net of the nearest ungated register.
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach register $register_pins {
    lassign [[$register getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [$best getNet]
  $iterm connect $leaf
  puts [format "memory clock: %s/%s on %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf getName] [expr {$best_distance / double($dbu)}]]
}

# TIMING REPAIR
read_built_constraints
estimate_parasitics -placement
report_corners cts_before_repair
report_clock_skew > $build_dir/reports/cts_skew_before_repair.rpt
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
global_connect
check_flow_rules 1

estimate_parasitics -placement
report_corners cts
report_clock_skew > $build_dir/reports/cts_skew.rpt
save_stage
