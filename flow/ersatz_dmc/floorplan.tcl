source flow/common.tcl

read_views
read_physical_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Place on the site and M5 grid in x and on pairs of rows in y
proc snap_x {value} {
  return [expr {0.432 * round($value / 0.432)}]
}
proc snap_y {value} {
  return [expr {0.54 * round($value / 0.54)}]
}
# The memories' and register files' pins are M4 rectangles 24 nm high
# whose centres stand 60 nm above a multiple of the M4 pitch (48 nm) from
# the macro's origin. The M4 tracks lie 12 nm above multiples of 48 nm, so
# a macro origin on a multiple of 48 nm puts every pin on a track. Off it
# (36 nm in the reorder-buffer row, 24 nm in the write-buffer row), a wire
# on a track overlapped a pin and touched its neighbour, and the detailed
# router left its violations along the pin edges (run 013). 2.16 um is
# both a multiple of 48 nm and of the row height.
proc snap_pin_y {value} {
  return [expr {2.16 * round($value / 2.16)}]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# INSTANCES
# Partitions by channel, memories by buffer, bank and half, byte-enable
# register files by their pair of banks
set partitions {}
set memories {}
set enables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PARTITION_NAME) && [regexp {u_channel(\d+)$} $name -> channel]} {
    dict set partitions $channel $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_(wbuf|rob)\.g_bank\\?\[(\d+)\\?\]\..*u_half_(a|b)\.} $name -> buffer bank half]} {
    dict set memories $buffer $bank $half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {g_enables\\?\[(\d+)\\?\]} $name -> pair]} {
    dict set enables $pair $inst
  }
}
if {[dict size $partitions] != 8 || [llength [dict keys $memories]] != 2 || [dict size $enables] != 2} {
  error "floorplan: found [dict size $partitions] partitions, [dict keys $memories] buffers, [dict size $enables] register files"
}

set partition_master [$db findMaster $::env(PARTITION_NAME)]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set memory_master [$db findMaster fakeram7_64x256]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set enable_master [$db findMaster fakeregfile_128x64]
set enable_width [microns [$enable_master getWidth]]
set enable_height [microns [$enable_master getHeight]]

# DIE
# West to east: the strip for the AXI and APB ports and their logic, then
# four columns, each a partition wide, with a channel between columns. South
# to north: a row of partitions, the band of memories and a second row. The
# band holds, in each column, a write-buffer bank above a reorder-buffer bank.
# The west strip widens where the top's own cells need more room than the
# strip and the band leave them at the starting utilization.
set edge $::env(TOP_EDGE_GAP)
set channel $::env(TOP_CHANNEL)
set gap $::env(MACRO_GAP)
set band [expr {2 * $memory_height + 3 * $gap}]
set die_height [snap_y [expr {2 * ($edge + $partition_height) + $band}]]
set columns_width [expr {4 * $partition_width + 3 * $channel + $edge}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set halo [expr {2 * $::env(MACRO_ROW_HALO)}]
set fixed_area [expr {8 * $partition_width * $partition_height \
  + 16 * ($memory_width + $halo) * ($memory_height + $halo) \
  + 2 * ($enable_width + $halo) * ($enable_height + $halo)}]
set needed_width [expr {($cell_area * 100.0 / $::env(TOP_UTILIZATION) + $fixed_area) / $die_height}]
set strip [expr {max($::env(TOP_WEST_STRIP), $needed_width - $columns_width)}]
set die_width [snap_x [expr {$strip + $columns_width}]]
set margin $::env(CORE_MARGIN)
puts [format "cells %.0f um2; partition %.3f x %.3f um; band %.1f um; west strip %.1f um; die %.3f x %.3f um" \
  $cell_area $partition_width $partition_height $band $strip $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# PARTITIONS
# Channels 0 to 3 form the north row and 4 to 7 the south row, west to east.
# The south copies are mirrored about the x axis, so that every DFI edge
# faces the die edge.
set north_y [snap_y [expr {$die_height - $edge - $partition_height}]]
set south_y [snap_y $edge]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap_x [expr {$strip + $column * ($partition_width + $channel)}]]
}
dict for {number inst} $partitions {
  set x [lindex $column_x [expr {$number % 4}]]
  if {$number < 4} {
    place_fixed $inst $x $north_y R0
  } else {
    place_fixed $inst $x $south_y MX
  }
}

# MEMORIES
# In column k, the two halves of write-buffer bank k face each other across
# the logic channel that holds the bank's units, with reorder-buffer bank k
# below them. The west half is mirrored so that its pins, on the macro's
# west edge, face the channel. The pins touch the macro's edge, and a via
# onto one needs its landing outside the macro, so the mirrored half's
# east edge stands 24 nm past the grid: its pins then have an M5 track
# 12 nm inside that edge, as the unmirrored half's have inside its west
# edge. On the grid itself the router found no access to any of them.
set bank_channel $::env(MACRO_BANK_CHANNEL)
set band_bottom [expr {$south_y + $partition_height}]
set row_y [dict create \
  wbuf [snap_pin_y [expr {$band_bottom + 2 * $gap + $memory_height}]] \
  rob [snap_pin_y [expr {$band_bottom + $gap}]]]
for {set bank 0} {$bank < 4} {incr bank} {
  set centre [expr {[lindex $column_x $bank] + $partition_width / 2}]
  set west_x [expr {[snap_x [expr {$centre - $bank_channel / 2}]] + 0.024 - $memory_width}]
  set east_x [snap_x [expr {$centre + $bank_channel / 2}]]
  foreach buffer {wbuf rob} {
    place_fixed [dict get $memories $buffer $bank a] $west_x [dict get $row_y $buffer] MY
    place_fixed [dict get $memories $buffer $bank b] $east_x [dict get $row_y $buffer] R0
  }
}

# BYTE ENABLES
# Register file 0 serves banks 0 and 1 and stands in the gap between
# columns 0 and 1; register file 1 serves banks 2 and 3, between columns 2
# and 3. Their pins are 24 nm wide, against the memories' 36, and the
# router reaches them only with the west edge 12 nm past the grid, on an
# M5 track.
dict for {pair inst} $enables {
  set column [expr {2 * $pair + 1}]
  set x [expr {[snap_x [expr {[lindex $column_x $column] - $channel / 2 - $enable_width / 2}]] + 0.012}]
  set y [snap_pin_y [expr {$band_bottom + ($band - $enable_height) / 2}]]
  place_fixed $inst $x $y R0
}

# PINS
# DFI pins of each channel on the die edge beside its partition, everything
# else on the west edge, with clk_mc at its centre.
dict for {number inst} $partitions {
  set x [lindex $column_x [expr {$number % 4}]]
  set side [expr {$number < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [get_ports dfi${number}_*] \
    -region $side:[format %.3f $x]-[format %.3f [expr {$x + $partition_width}]]
}
set_io_pin_constraint -pin_names [get_ports $::env(WEST_PINS)] -region left:*
place_pin -pin_name $::env(CENTRE_PIN) -layer M4 -pin_size {0.48 0.024} \
  -location [list 0.24 [expr {0.048 * round($die_height / 2 / 0.048) + 0.012}]]
place_pins -hor_layers M4 -ver_layers M5

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

report_design_area
save_stage
