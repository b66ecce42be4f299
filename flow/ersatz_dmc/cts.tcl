source flow/common.tcl
read_corner_views
read_db $::env(STAGE_INPUT)
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [$block findNet clk_mc]

# MEMORY CLOCK PINS
# The memories leave clk_mc while the tree is built, so that the tree builder
# does not balance them with the registers, and join it afterwards on a
# branch of their own.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $::env(MEMORY_CELLS) [[[$iterm getInst] getMaster] getName]] >= 0} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "memory clock pins off clk_mc: [llength $memory_pins]"

# TREE
# The tree builder balances the partitions' clock pins against their views'
# internal insertion.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)

# MEMORY BRANCHES
# Each memory gets a buffer beside the nearest buffer one level above the
# register leaves, fed from that buffer's input. The memory is then clocked
# about one leaf buffer's delay, some 20 ps, ahead of the registers around
# it, which eases the hold of its inputs and gives its read data the time.
proc is_register {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && ([string match "*DFF*" $master] || [string match "SDF*" $master])}]
}
proc is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# Only buffers of clk_mc's own tree serve, reached from the port through
# buffers alone. A buffer behind a clock gate or on the pclk tree would
# clock the memory by another gate or clock: the first pass took such
# buffers for 9 of the 18 memories, and their read data came out wrong in
# the sign-off command's gate-level runs (run 014).
set tree_nets [dict create [$clock_net getName] $clock_net]
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $tree_nets [$next getName]]} {
        dict set tree_nets [$next getName] $next
        lappend pending $next
      }
    }
  }
}

set upper_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![is_buffer $inst] || [$output getNet] eq "NULL" || ![dict exists $tree_nets [[$output getNet] getName]]} {
    continue
  }
  set drives_registers 0
  foreach sink [[$output getNet] getITerms] {
    if {[is_register $sink]} {
      set drives_registers 1
      break
    }
  }
  if {!$drives_registers} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]] &&
        [dict exists $tree_nets [[[[$iterm getInst] findITerm A] getNet] getName]]} {
      dict set upper_buffers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
if {[dict size $upper_buffers] == 0} {
  error "clock tree: no buffer above the register leaves"
}

set memory_buffer [$db findMaster $::env(MEMORY_CLOCK_BUFFER)]
set index 0
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach buffer [dict values $upper_buffers] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set inst [odb::dbInst_create $block $memory_buffer memory_clock_$index]
  lassign [$best getLocation] bx by
  $inst setLocation $bx $by
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clock_${index}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$best findITerm A] getNet]
  [$inst findITerm Y] connect $net
  $iterm connect $net
  puts [format "memory clock: %s/%s beside %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement
global_connect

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
