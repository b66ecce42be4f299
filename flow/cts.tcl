source flow/common.tcl
read_corner_views
read_db $::env(STAGE_INPUT)
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# DIVIDER SITE
# Both clocks leave the divider's two gates, so these, the test mux and the
# phase flip-flop stand together at the centre of the core. The whole clk_mc
# tree then starts there, and every sink of either clock lands at the same
# insertion delay.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set offset 0
foreach name $::env(CLOCK_SITE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock site cell $name is not in the design"
  }
  $inst setLocation [expr {$centre_x + $offset}] $centre_y
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth]}]
}
detailed_placement

# Repair must not resize one of the divider's gates alone: both clocks leave
# the site through the same cell, with the same delay.
set_dont_touch [get_cells $::env(CLOCK_SITE_CELLS)]

# TREE
# Clock wires are estimated on M5, where the trunks run, rather than by the
# platform's average clock wire. The skew bound keeps the tree builder from
# spending skew on timing.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)

# FORWARDED CLOCK
# The tree builder hangs the buffer of the forwarded clock's port on a leaf,
# level with the DFI registers, and every DFI output then misses its 60 ps
# hold at FF by some 30 ps. The buffer is taken back to the root of the
# divided clock, at the test mux, so that the port's edge leads the registers
# by the tree's own delay, which setup has ample room for.
set mux_net [get_nets -of_objects [get_pins -of_objects [get_cells $::env(CLOCK_MUX_CELL)] -filter "direction == output"]]
set port_net [[$block findBTerm $::env(FORWARDED_CLOCK_PORT)] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set port_input [$port_buffer findITerm A]
$port_input disconnect
$port_input connect [$block findNet [get_full_name $mux_net]]
puts "forwarded clock: [$port_buffer getName] moved to [get_full_name $mux_net]"

# A clock gate or the test mux that drives register clock pins without a
# buffer between them gets one, since the tree builder leaves a clock of a
# few registers without a tree.
set gates [get_cells -filter "ref_name =~ ICG*"]
lappend gates {*}[get_cells $::env(CLOCK_MUX_CELL)]
set leaf_buffers 0
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set clock_pins [get_pins -of_objects $net -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    continue
  }
  insert_buffer -net [get_full_name $net] -buffer_cell $::env(CLOCK_LEAF_BUFFER) \
    -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
  incr leaf_buffers
}
puts "leaf buffers behind gates: $leaf_buffers"

# TIMING REPAIR
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
read_built_constraints
estimate_parasitics -placement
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
