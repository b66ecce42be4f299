source flow/common.tcl

read_views
read_physical_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE
# A 3:2 core, long side east-west, that the synthesized cells fill to the
# starting utilization. Both sides are whole multiples of two rows and of
# 0.432 um (the site width and the M5 pitch both divide it), so that the
# outline and the pin tracks stay on grid when the top mirrors a copy.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_height [expr {0.54 * round(sqrt($core_area / $aspect) / 0.54)}]
set core_width [expr {0.432 * round($core_height * $aspect / 0.432)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# M6 BANDS
# A third of the M6 tracks is left to the top's read-data spine, in three
# bands of equal height centred at 1/6, 1/2 and 5/6 of the core height. The
# bands are symmetric about mid-height, so they line up in both rows of the
# top, mirrored or not.
set m6 [[ord::get_db_tech] findLayer M6]
set band_count $::env(M6_BANDS)
set band_height [expr {$core_height * $::env(M6_BAND_SHARE) / $band_count}]
for {set band 0} {$band < $band_count} {incr band} {
  set centre [expr {$margin + $core_height * (2 * $band + 1) / (2.0 * $band_count)}]
  set low [expr {round(($centre - $band_height / 2) * $dbu)}]
  set high [expr {round(($centre + $band_height / 2) * $dbu)}]
  odb::dbObstruction_create $block $m6 0 $low [expr {round($die_width * $dbu)}] $high
}

# PINS
# DFI on the north edge, which faces the die edge in both rows; the top's
# interface on the south edge, with clk_mc at its centre.
set pin_layer $::env(PIN_LAYER)
set outer_pins [get_ports $::env(OUTER_PINS)]
set inner_pins [get_ports $::env(INNER_PINS)]
set_io_pin_constraint -pin_names $outer_pins -region top:*
set_io_pin_constraint -pin_names $inner_pins -region bottom:*
place_pin -pin_name $::env(CENTRE_PIN) -layer $pin_layer -pin_size {0.024 0.48} \
  -location [list [expr {0.048 * round($die_width / 2 / 0.048) + 0.012}] 0.24]
place_pins -hor_layers M4 -ver_layers $pin_layer

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

report_design_area
save_stage
