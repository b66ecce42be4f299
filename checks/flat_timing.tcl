source checks/timing_common.tcl

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set copies $::env(FLAT_COPIES)

# NETLISTS
# The top's netlist names each partition copy as an instance of the
# partition's module, which the partition's own netlist supplies, so the
# design links flat through the hierarchy with no timing model.
read_corner_views
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)] {
  require_file $netlist
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
foreach copy $copies {
  if {[get_cells -quiet $copy] eq ""} {
    cannot_run "the top has no instance $copy"
  }
}

# PARASITICS
require_file $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  require_file $::env(FLAT_PARTITION_SPEF)
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# Read behind the tree and the parasitics, so that the port budgets count
# from the registers' mean clock arrival, as in the flow and at sign-off.
# Read before either, they counted from an ideal clock, and every AXI path
# missed by its insertion delay (-381.2 ps of hold at SS).
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The top's constraints declare each copy's divided clock on the copy's
# divided clock pin, where the partition's timing model has it. In the flat
# netlist that pin lies behind the clk_dfi registers, so the clock is
# declared again, under the same name, on the divider's clock gate inside the
# copy. clk_mc stops at the loads of that gate rather than at its output, so
# that the divided clock keeps its path from clk_mc as source latency.
set master [get_ports $::env(FLAT_MASTER_PORT)]
foreach copy $copies {
  set divided_pin [get_pins -quiet $copy/$::env(FLAT_DIVIDED_PORT)]
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || $divided_pin eq "" || [get_full_name $sources] ne [get_full_name $divided_pin]} {
      continue
    }
    set gate [get_pins -quiet $copy/$::env(FLAT_DIVIDER_PIN)]
    if {$gate eq ""} {
      cannot_run "no divider gate $copy/$::env(FLAT_DIVIDER_PIN)"
    }
    create_generated_clock -name [get_name $clock] -source $master -edges $::env(FLAT_DIVIDER_EDGES) $gate
    set gate_loads [get_pins -of_objects [get_nets -of_objects $gate] -filter "direction == input"]
    set_sense -type clock -stop_propagation -clocks [get_clocks $::env(FLAT_MASTER_PORT)] $gate_loads
  }
}
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics. Tie cells, drivers with no load and
# drivers that the mode holds constant are left out, since they time nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  cannot_run "unread parasitic annotation report"
}
set unannotated $partial
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Found *" $line]} {
    set listing [string match "Found * unannotated drivers*" $line]
    continue
  }
  if {!$listing || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
      continue
    }
  } else {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    incr unannotated
    continue
  }
  if {[string match *INF [get_property $driver arrival_max_rise]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}

# A generated clock that shows no arrival at its own pin has lost the path
# from its master, and would be timed from the generator alone.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[get_property $source arrival_max_rise] <= 0.0} {
      cannot_run "[get_name $clock] shows no source latency at [get_full_name $source]"
    }
  }
}

# TREE
# As in the clock check: no leaf net with more sinks than a cluster, and
# leaves driven by buffers.
set leaf_nets {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set net [get_nets -of_objects $pin]
  dict set leaf_nets [get_full_name $net] $net
}
set largest_fanout 0
set buffered 0
dict for {name net} $leaf_nets {
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set largest_fanout [expr {max($largest_fanout, $loads)}]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [regexp {^(BUF|INV|CKINV)} [get_property [get_property $drivers instance] ref_name]]} {
    incr buffered
  }
}

# SLACK
proc reported_value {command} {
  with_output_to_variable text { {*}$command -digits 3 }
  if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    cannot_run "unread report of '$command': $text"
  }
  return $value
}

# Paths from register to register, across the partitions' edges too. The
# ports' budgets count from a reference register that the constraints pick
# at the clock's mean arrival, and in the flat netlist that can be a
# partition register whose clock the divider's gate takes over here, so
# that the budget counted from an ideal clock (-381.2 ps of hold on an AXI
# input at SS). The ports are left to the sign-off command, which times
# them on the top against its own tree.
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
proc register_slack {kind} {
  set worst [find_timing_paths -path_delay $kind -from $::starts -to $::ends -sort_by_slack -group_path_count 1]
  if {[llength $worst] == 0} {
    cannot_run "no $kind path between registers"
  }
  set wns [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
  set tns 0.0
  foreach path [find_timing_paths -path_delay $kind -from $::starts -to $::ends -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list [format %.3f $wns] [format %.3f $tns]]
}
lassign [register_slack max] setup_wns setup_tns
lassign [register_slack min] hold_wns hold_tns

set report $::env(CHECK_REPORT)
report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -from $starts -to $ends -group_path_count 5 -format full_clock_expanded >> $report
report_clock_properties >> $report

set out [open $::env(CHECK_OUT) w]
puts $out [join [list scenario $mode $corner] \t]
puts $out [join [list tree [dict size $leaf_nets] $buffered $largest_fanout] \t]
puts $out [join [list annotation $unannotated] \t]
puts $out [join [list setup $setup_wns $setup_tns] \t]
puts $out [join [list hold $hold_wns $hold_tns] \t]
close $out
puts "figures written to $::env(CHECK_OUT)"
