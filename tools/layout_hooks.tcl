# laypnr ends a run under --no-guess by its own checks. Each stage names the
# ones that hold by then: cells touch the rails only once legalized, and
# timing is judged from the reports.
#
# From the clock tree on, stages time three corners in one session. The FF
# library's XOR and XNOR cells carry one arc more than the others, which the
# tool passes by (STA-1122), and commands that name no corner take the first
# (STA-1556); neither stops a stage.
set multi_corner {STA-1122 STA-1556}
switch -- $::env(STAGE) {
  floorplan - place - stitch - abstract - views {
    check_run clocked
  }
  pdn - scan {
    check_run {clocked power_grid}
  }
  cts - groute - trial {
    check_run -allow $multi_corner {placement power_grid clocked}
  }
  route - eco - final {
    # The technology LEF states density limits for M5 that the detailed
    # router reports as held by no step (DRT-9890); no metal fill is placed.
    # A level whose routing violations are listed as open (ROUTE_OPEN_VIOLATIONS)
    # goes on to its GDS with them.
    set route_checks {placement power_grid clocked routed route_violations}
    if {[info exists ::env(ROUTE_OPEN_VIOLATIONS)] && $::env(ROUTE_OPEN_VIOLATIONS)} {
      set route_checks {placement power_grid clocked routed}
    }
    check_run -allow [concat $multi_corner DRT-9890] $route_checks
  }
  default {
    check_run {placement power_grid clocked}
  }
}

# CROSSTALK REPAIR
# The tool's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. On the top's
# global routes that took 100,515 buffers (RSZ-9972, 54,428 nets over
# blocks, run 013), and the incremental route overflowed. A level turns it
# off with NOISE_CURES = 0. The setting needs a design, so the flow calls
# this once the stage's database is read.
proc tool_settings {} {
  if {[info exists ::env(NOISE_CURES)] && !$::env(NOISE_CURES)} {
    set_signoff_parts -noise_cures 0
  }
}
