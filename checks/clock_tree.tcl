source checks/timing_common.tcl

set corner  $::env(CHECK_CORNER)
set clocks  $::env(CLOCK_NAMES)
set copy_of $::env(CHECK_PARTITION)

read_corner_views
read_level_database $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(SET_RC_TCL)

# The limits describe the tree, so the OCV derates of the constraints are
# taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

# A partition's clock pin is driven by the top's tree, whose delay is counted
# at the top, so the partition is measured from an ideal driver.
if {$copy_of eq ""} {
  foreach port [get_ports $::env(CLOCK_PORTS)] {
    set_drive 0 $port
  }
}
read_level_parasitics

# SINKS
# Every register clock pin and every clock input of a macro, some of which
# carry no timing check. At the top the partitions' clk_mc pins are kept
# apart, since their internal tree is measured at the partition's own level
# and added to the arrival at the pin.
set block [ord::get_db_block]
set candidates [get_pins [all_registers -clock_pins]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend candidates {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1 && direction == input"]
  }
}
set sinks {}
set copies {}
set seen {}
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  if {$copy_of ne "" && [get_property [get_property $pin instance] ref_name] eq $copy_of} {
    lappend copies $pin
  } else {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  cannot_run "no register or macro clock pin found"
}

# ARRIVALS
# Late arrivals of each clock's rising edge. A pin that more than one clock
# reaches gets each clock's own arrival from report_arrival.
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---)" [string trim $line] -> early late]} {
      if {$late eq "---"} {
        break
      }
      return $late
    }
  }
  cannot_run "no rising arrival of $clock at [get_full_name $pin]"
}

set arrivals {}
set multi_clock 0
foreach pin $sinks {
  set reaching [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $reaching] > 1} {
    incr multi_clock
  }
  foreach clock $reaching {
    if {$clock ni $clocks} {
      continue
    }
    if {[llength $reaching] == 1} {
      set arrival [get_property $pin arrival_max_rise]
    } else {
      set arrival [clock_arrival $pin $clock]
    }
    dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  }
}

# A generated clock whose own pin shows no arrival has lost the path from
# its master, and its sinks would be measured from the generator alone.
set untraced {}
foreach clock $clocks {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq "" || ![get_property $clock_object is_generated]} {
    continue
  }
  foreach source [get_property $clock_object sources] {
    if {[get_property $source arrival_max_rise] <= 0.0} {
      lappend untraced [list $clock [get_full_name $source]]
    }
  }
}

# TREE
# A built tree leaves no leaf net with more sinks than the tree builder's
# clusters, and drives its leaves from buffers or inverters.
set leaf_nets {}
foreach pin [concat $sinks $copies] {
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

# FIGURES
# One record a line, fields separated by tabs, since pin names hold spaces
# and brackets.
set out [open $::env(CHECK_OUT) w]
puts $out [join [list corner $corner] \t]
puts $out [join [list parasitics $::parasitics_source] \t]
puts $out [join [list tree [dict size $leaf_nets] $buffered $largest_fanout] \t]
puts $out [join [list multi_clock_pins $multi_clock] \t]
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] early_arrival early_pin
  lassign [lindex $sorted end] late_arrival late_pin
  puts $out [join [list clock $clock [llength $sorted] $early_arrival $late_arrival $early_pin $late_pin] \t]
}
foreach entry $untraced {
  puts $out [join [list untraced {*}$entry] \t]
}

# A copy's internal tree hangs from its clk_mc pin, the first clock named
foreach pin $copies {
  set instance [get_name [get_property $pin instance]]
  set reaching [lmap clock [get_property $pin clocks] { get_name $clock }]
  set root [lindex $clocks 0]
  if {$reaching eq $root} {
    set arrival [get_property $pin arrival_max_rise]
  } elseif {$root in $reaching} {
    set arrival [clock_arrival $pin $root]
  } else {
    cannot_run "$root does not reach [get_full_name $pin]"
  }
  puts $out [join [list copy $instance $arrival] \t]
}
close $out
puts "figures written to $::env(CHECK_OUT)"
