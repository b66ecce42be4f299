source flow/common.tcl
open_timed_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The routed stage's own extraction, since an extraction in this session
# would drop the router's patches from the database that is saved here.
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/route.spef
}

# MISSES
set setup [worst_slack -max -corner ss]
set hold [tcl::mathfunc::min {*}[lmap corner {ss tt ff} { worst_slack -min -corner $corner }]]
set limits [sta::max_slew_violation_count]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps, %d slew violations" $setup $hold $limits]

# REPAIR ROUND
# Only where something misses, and where the level asks for it. Every cell is noted before the repair, and
# the wires of each net whose pins were added, moved or resized are taken
# out, so that the router joins them again and leaves the rest as it is.
if {$::env(ECO_REPAIR) && ($setup < 0 || $hold < 0 || $limits > 0)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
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

extract_corners eco
report_corners eco
