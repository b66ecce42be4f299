# laypnr ends a run under --no-guess by its own checks. Each stage names the
# ones that hold by then: cells touch the rails only once legalized, and
# timing is judged from the reports.
switch -- $::env(STAGE) {
  floorplan - place - stitch - abstract {
    check_run clocked
  }
  pdn - scan {
    check_run {clocked power_grid}
  }
  default {
    check_run {placement power_grid clocked}
  }
}
