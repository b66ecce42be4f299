# FAILURE
proc cannot_run {reason} {
  set out [open $::env(CHECK_OUT) w]
  puts $out [join [list cannot_run $reason] \t]
  close $out
  puts "cannot run: $reason"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    cannot_run "$path is missing"
  }
}

# VIEWS AND DATABASE
# A session reads one corner's views, so that generated clocks take that
# corner's latency.
proc read_corner_views {} {
  foreach lib $::env(CORNER_LIB_FILES) {
    require_file $lib
    read_liberty $lib
  }
}

# A database is the layout tool's own .odb, or a DEF with the LEFs that it
# names.
proc read_level_database {path} {
  require_file $path
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  foreach lef $::env(CHECK_LEFS) {
    require_file $lef
    read_lef $lef
  }
  read_def $path
}

# Extracted parasitics where a SPEF is given, else the placement estimate,
# which is as far as a database before routing goes.
proc read_level_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    require_file $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
    set ::parasitics_source "parasitics from SPEF"
  } else {
    estimate_parasitics -placement
    set ::parasitics_source "placement estimate"
  }
}
