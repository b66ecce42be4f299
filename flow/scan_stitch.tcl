source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flip-flop's domain is where its clock comes from, looked for back through
# buffers, inverters and clock gates: a clock port, or the cell that makes a
# clock, such as the divider's clock mux.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match ICG* $cell]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [$source getName]
    }
  }
}

# CHAIN UNITS
# A unit is one flip-flop, or a synchronizer's two stages. The first stage
# is chained straight into its second stage, so that it never ends a chain
# and its output reaches no other flip-flop.
lassign $::env(SCAN_SYNC_STAGES) first_stage second_stage
set firsts {}
set seconds {}
set singles {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp "^(.*)\\.${first_stage}\\$" $name -> prefix]} {
    dict set firsts $prefix $inst
  } elseif {[regexp "^(.*)\\.${second_stage}\\$" $name -> prefix]} {
    dict set seconds $prefix $inst
  } else {
    lappend singles $inst
  }
}

set units {}
dict for {prefix inst} $firsts {
  if {[dict exists $seconds $prefix]} {
    lappend units [list $inst [dict get $seconds $prefix]]
    dict unset seconds $prefix
  } else {
    lappend singles $inst
  }
}
dict for {prefix inst} $seconds {
  lappend singles $inst
}
foreach inst $singles {
  lappend units [list $inst]
}

# Each unit as {domain x y flip-flops}
set own_clocks $::env(SCAN_OWN_CLOCKS)
set main {}
set own {}
foreach unit $units {
  set head [lindex $unit 0]
  set domain [clock_domain $head]
  lassign [$head getLocation] x y
  set entry [list $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
  if {$domain in $own_clocks} {
    dict lappend own $domain $entry
  } else {
    lappend main $entry
  }
}

# ORDER
# The main flip-flops are cut into vertical strips of equal count, one chain
# a strip. Within a strip the chain takes one domain after the other, the
# largest first, and snakes up the strip in rows of bins.
set row_bin $::env(SCAN_ROW_BIN)
proc snake {entries row_bin} {
  set keyed {}
  foreach entry $entries {
    lassign $entry domain x y
    set row [expr {int($y / $row_bin)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

proc by_domain {entries row_bin} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 0] $entry
  }
  set sizes {}
  dict for {domain members} $groups {
    lappend sizes [list $domain [llength $members]]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    lappend ordered {*}[snake [dict get $groups [lindex $item 0]] $row_bin]
  }
  return $ordered
}

set chain_count $::env(SCAN_CHAINS)
set main [lsort -real -index 1 $main]
set flop_total 0
foreach entry $main {
  incr flop_total [llength [lindex $entry 3]]
}
set chains {}
set strip {}
set strip_flops 0
set chain 0
foreach entry $main {
  lappend strip $entry
  incr strip_flops [llength [lindex $entry 3]]
  if {$chain < $chain_count - 1 && $strip_flops >= ($chain + 1) * $flop_total / $chain_count} {
    lappend chains [by_domain $strip $row_bin]
    set strip {}
    incr chain
  }
}
lappend chains [by_domain $strip $row_bin]
foreach clock $own_clocks {
  if {[dict exists $own $clock]} {
    lappend chains [snake [dict get $own $clock] $row_bin]
  }
}

# STITCH
# Each chain runs from scan_in to scan_out through the scan inputs. SDFHx1
# has only QN, so every stage inverts. Where a chain passes from one clock
# domain to another, a lockup latch on the clock of the flip-flop before it,
# transparent while that clock is low, holds the data for half a cycle.
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set offset $::env(SCAN_PORT_OFFSET)
set report [open $build_dir/reports/scan_chains.rpt w]
set lockups 0
set index 0
foreach chain $chains {
  set port [expr {$offset + $index}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous ""
  set length 0
  foreach entry $chain {
    lassign $entry domain x y unit
    if {$previous ne "" && $domain ne $previous} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port\_$length"]
      $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_$port\_$length\_q"]
      [$latch findITerm Q] connect $net
      incr lockups
      puts $report "  lockup [$latch getName] from $previous to $domain"
    }
    foreach flop $unit {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      set last $flop
      incr length
    }
    set previous $domain
  }

  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report "chain $port: $length flip-flops, scan_in\[$port\] to scan_out\[$port\]"
  incr index
}
puts $report "chains: $index, lockup latches: $lockups"
close $report
puts "chains: $index, lockup latches: $lockups"

global_connect

check_flow_rules 0
save_stage
