source flow/common.tcl
source flow/held_ports.tcl
# A second round is saved under its own name (SAVE_AS)
if {[info exists ::env(SAVE_AS)]} {
  set stage $::env(SAVE_AS)
}
open_timed_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The extraction of the stage before, since an extraction in this session
# would drop the router's patches from the database that is saved here.
set input_spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $input_spef
}

# MISSES
set setup [worst_slack -max -corner ss]
set hold [tcl::mathfunc::min {*}[lmap corner {ss tt ff} { worst_slack -min -corner $corner }]]
free_held_ports
set limits [sta::max_slew_violation_count]
puts [format "[file tail [file rootname $input_spef]]: setup %.1f ps at SS, hold %.1f ps, %d slew violations" $setup $hold $limits]

# A level may ask for a slew margin, in percent of each pin's limit, since
# the sign-off extraction reads some slews a few ps above the flow's: the
# round then also runs while the worst pin is within the margin, and the
# repair keeps it.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" ? $::env(ECO_SLEW_MARGIN) : 0}]
set slew_headroom [sta::max_slew_check_slack_limit]
set near_slew [expr {$slew_margin > 0 && $slew_headroom < $slew_margin / 100.0}]
hold_held_ports
puts [format "worst slew headroom %.1f%% of its limit, margin %s%%" [expr {100.0 * $slew_headroom}] $slew_margin]

# DETOURS
# A wire that the router leads round a memory or a block can be several
# times as long as its pins lie apart, and then too slow for the slew limit
# however strong its driver: 226 um of wire between pins 40 um apart read
# 420 ps at SS, and the repair's stronger driver left it so (run 015). Such
# a two-pin net gets a buffer in the middle of its wire's extent, outside
# any block, ahead of the repair, which sizes it.
proc split_detours {block limits_report} {
  set report [open $limits_report]
  set pins {}
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $report
  set blocks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
  }]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach pin [lsort -unique $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin_iterm [$net getITerms] {
      lassign [[$pin_iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [$wire getBBox]
    set reach [expr {[$extent xMax] - [$extent xMin] + [$extent yMax] - [$extent yMin]}]
    if {$reach < 2 * $spread + 20 * $dbu} {
      continue
    }
    set x [expr {([$extent xMin] + [$extent xMax]) / 2}]
    set y [expr {([$extent yMin] + [$extent yMax]) / 2}]
    # Out of a block, over its nearer edge along y
    foreach box $blocks {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set y [expr {[$box yMin] - $dbu}]
        } else {
          set y [expr {[$box yMax] + $dbu}]
        }
      }
    }
    insert_buffer -buffer_cell $::env(DETOUR_BUFFER) -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name detour
    puts [format "detour: %s, %.1f um of wire for pins %.1f um apart, buffer at %.1f %.1f" $pin \
      [expr {double($reach) / $dbu}] [expr {double($spread) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr split
  }
  return $split
}

# REPAIR ROUND
# Only where something misses, and where the level asks for it. Every cell is noted before the repair, and
# the wires of each net whose pins were added, moved or resized are taken
# out, so that the router joins them again and leaves the rest as it is.
# A level may ask for a setup margin here, in ps: the round then also runs,
# and repairs setup, while the worst SS slack is under it.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : 0}]
if {$::env(ECO_REPAIR) && ($setup < $setup_margin || $hold < 0 || $limits > 0 || $near_slew)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  free_held_ports
  report_check_types -max_slew -violators > $build_dir/reports/${stage}_limits_before.rpt
  puts "detours: [split_detours $block $build_dir/reports/${stage}_limits_before.rpt] nets split"
  repair_design -slew_margin $slew_margin
  hold_held_ports
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin 0
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair round: [dict size $touched] nets routed again"
  global_connect
  global_route -end_incremental
  route_in_detail $build_dir/reports/eco_drc.rpt
}
check_flow_rules 1
save_stage

extract_corners $stage
report_corners $stage
