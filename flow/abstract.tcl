source flow/common.tcl

# The model of each corner is written in a session of its own, so that it
# gets that corner's clock-to-output delays.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The constraints are read without their input driving cells, which would
# else count into every arc of the model.
set out_dir $build_dir/$::env(VIEW_DIR)
file mkdir $out_dir
set source [open $::env(SDC_FILE)]
set views_sdc [open $out_dir/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc

# A routed partition is timed on its tree and its extracted wires, a placed
# one on ideal clocks and estimated wires.
set routed [expr {$::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $out_dir/views.sdc
source $::env(SET_RC_TCL)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# ABSTRACT
# The routing blockages that keep the partition out of the M6 bands are
# dropped from this session's copy, so that the bands stay open to the top's
# spine. On the pins' layers and above, the LEF blocks exactly the shapes in
# use, so that no obstruction grows into a band. The layers below the lowest
# signal pin are blocked whole, but for the ABSTRACT_OPEN_BELOW_PINS layers
# just under it, which also keep their exact shapes. With every shape kept,
# 1,355,914 rectangles a copy, the sign-off rule pass ran out of its time on
# the strips over the partitions (run 018). With M1 to M4 blocked whole, the
# top lost the free M4 tracks over the partitions, and its global route read
# -196.7 ps at SS against -81.3 ps with every shape kept (run 019).
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set pin_level 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0 && ($pin_level == 0 || $level < $pin_level)} {
          set pin_level $level
        }
      }
    }
  }
  if {$pin_level == 0} {
    error "the partition has no signal pin on a routing layer"
  }
  set exact $out_dir/$design.exact.lef
  write_abstract_lef -bloat_factor 0 $exact
  set input [open $exact]
  set lines [split [read $input] \n]
  close $input
  file delete $exact

  # Layers below the lowest pin: routing layers of a lower level, and the
  # layers of the devices, which have none
  set tech [ord::get_db_tech]
  proc blocked_whole {name} {
    upvar pin_level pin_level tech tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the abstract names a layer that the technology lacks: $name"
    }
    set level [$layer getRoutingLevel]
    return [expr {$level < $pin_level - $::env(ABSTRACT_OPEN_BELOW_PINS)}]
  }
  set size {}
  set whole {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && [blocked_whole $name]} {
      if {$name ni $whole} {
        lappend whole $name
      }
    }
  }
  if {[llength $size] != 2} {
    error "the abstract has no SIZE line"
  }
  set output [open $out_dir/$design.lef w]
  set in_obs 0
  set skip 0
  set rects 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      puts $output $line
      foreach name $whole {
        puts $output "    LAYER $name ;"
        puts $output "     RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
        incr rects
      }
      continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set skip [expr {$name in $whole}]
      if {$skip} {
        continue
      }
    } elseif {$in_obs && $skip} {
      if {![regexp {^\s*RECT\s} $line]} {
        error "unexpected line in an obstruction blocked whole: $line"
      }
      continue
    } elseif {$in_obs && [regexp {^\s*RECT\s} $line]} {
      incr rects
    }
    puts $output $line
  }
  close $output
  puts "abstract: layers blocked whole below the pin level $pin_level: $whole; $rects obstruction rectangles"

  # Each pin takes the obstructions of its own net's metal that touch it
  # (flow/abstract_pins.py).
  puts [exec python3 flow/abstract_pins.py $out_dir/$design.lef]
}
