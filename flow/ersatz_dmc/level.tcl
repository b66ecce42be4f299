# Each corner reads the partition's own model for that corner, so that hold
# at FF sees the partition's fast clock insertion and not its SS one.
# The memories have one typical view for all corners, but a library name can
# be read only once in a session, so the TT and FF corners read copies
# renamed after the corner.
proc memory_view {lib corner} {
  global build_dir
  if {$corner eq "ss"} {
    return $lib
  }
  file mkdir $build_dir/corner_views
  set copy $build_dir/corner_views/[file rootname [file tail $lib]]_$corner.lib
  set input [open $lib]
  set text [read $input]
  close $input
  regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" text
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

proc read_corner_views {} {
  define_corners ss tt ff
  foreach {corner libs} [list ss $::env(LIB_FILES) tt $::env(TYP_LIB_FILES) ff $::env(FAST_LIB_FILES)] {
    set model $::env(PARTITION_VIEWS)/$::env(PARTITION_NAME)_$corner.lib
    foreach lib [concat $libs $model] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(SRAM_LIBS) {
      read_liberty -corner $corner [memory_view $lib $corner]
    }
  }
}

# The flow times scan_en as data behind the tree, but the functional
# constraints of the top give it no delay, since they hold it at 0. It gets
# the scan inputs' budget, and nine clk_mc periods for setup, because it
# switches only at the 100 MHz shift clock. Hold stays at the launch edge.
# Like every other port's, its budget counts from the registers' mean clock
# arrival. Counted from the clock's edge at the port, it asked each scan
# enable pin for the whole insertion delay of its clock, about 400 ps at FF:
# the top's hold cells came to 26,763 buffers, 11.67% of its cell area,
# against 10% (run 019, trial C), and to 21,111, 9.33%, with the budget
# counted from the mean arrival (run 019).
# The same nine periods replace the bound between clk_mc and pclk on the
# way to the pclk registers.
rename read_built_constraints read_common_built_constraints
proc read_built_constraints {} {
  read_common_built_constraints
  set period [get_property [get_clocks clk_mc] period]
  set reference [at_mean_arrival clk_mc]
  set_input_delay {*}$reference -max [expr {0.5 * $period}] [get_ports scan_en]
  set_input_delay {*}$reference -min 30 [get_ports scan_en]
  set_multicycle_path 9 -setup -from [get_ports scan_en]
  set_multicycle_path 8 -hold -from [get_ports scan_en]
  set_max_delay [expr {9 * $period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

  # Input bits that the design leaves unused (address bits 36 to 39, APB
  # write data 12 to 31) lose their delay when it is given against a
  # reference pin, and then count as unconstrained endpoints. They get a
  # plain delay on their own clock.
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]] > 0} {
      continue
    }
    set name [$bterm getName]
    set clock [expr {[string match apb_* $name] ? "pclk" : "clk_mc"}]
    set_input_delay -clock $clock 0 [get_ports $name]
  }
}

# WEST STRIP UNITS
# The AXI ports, their read return and the register block stand in the west
# strip, one registered hop from every column. Left to itself, the placer
# spreads them along the band, where their wires cross the spine. The group
# is formed after the scan flip-flops are swapped in, which makes new
# instances.
proc place_groups {} {
  if {[llength $::env(WEST_UNITS)] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip_east [expr {$::env(TOP_WEST_STRIP) * $dbu}]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq [[ord::get_db] findMaster $::env(PARTITION_NAME)]} {
      set strip_east [expr {min($strip_east, [lindex [$inst getLocation] 0] - $::env(TOP_EDGE_GAP) * $dbu)}]
    }
  }
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block west_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {round($strip_east)}] [$core yMax]
  set group [odb::dbGroup_create $region west_strip]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(WEST_UNITS) {
      if {[string match $pattern $name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "west strip: $members cells up to x = [expr {$strip_east / double($dbu)}] um"
}

# PORT BUFFERS
# Every port of the top keeps the buffer that buffer_ports gave it. Left
# free, the setup repair removed the buffers of some inputs and hung their
# loads on the port nets (axi1_arid[0] and axi1_arid[4] in run 015,
# apb_pwdata[5] and axi1_arid[3] in a trial that kept them only at detailed
# placement, where the clock tree stage's repair took them). Each repair at
# this level therefore holds the port nets and the cells on them fixed, and
# frees them again after it.
if {[info commands repair_timing_free] eq ""} {
  rename repair_timing repair_timing_free
}
proc repair_timing {args} {
  set kept_nets {}
  set kept_insts {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    lappend kept_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
      }
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  puts "port nets kept out of repair_timing: [llength $kept_nets] nets, [llength $kept_insts] cells"
  catch {uplevel 1 [list repair_timing_free {*}$args]} result options
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  return -options $options $result
}
