# Case analysis leaves the nets behind a held port out of the limit checks,
# but sign-off judges their slews all the same: test_mode's net into channel
# 0 read 400.6 ps against 297.4 ps behind an INVx1, which the flow never saw
# (run 022). A level lists such ports with their held values (PORT=VALUE),
# and the limits are checked and repaired with them free.
proc free_held_ports {} {
  if {![info exists ::env(HELD_PORTS)]} {
    return
  }
  foreach entry $::env(HELD_PORTS) {
    unset_case_analysis [get_ports [lindex [split $entry =] 0]]
  }
}

proc hold_held_ports {} {
  if {![info exists ::env(HELD_PORTS)]} {
    return
  }
  foreach entry $::env(HELD_PORTS) {
    lassign [split $entry =] port value
    set_case_analysis $value [get_ports $port]
  }
}
