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
# The LEF keeps the pins and blocks exactly the shapes in use, so that no
# obstruction grows into a band. The routing blockages that keep the
# partition out of the M6 bands are dropped from this session's copy, so
# that the bands stay open to the top's spine.
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $out_dir/$design.lef
}
