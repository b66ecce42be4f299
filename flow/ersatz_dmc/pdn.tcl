source flow/common.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 for the top's own rows, then a mesh
# of M7, M8 and M9 over the whole die, which carries the supply to the
# partitions and the memories. The die's supply pins are the M9 straps.
# Vias between the upper straps are spread to the cut spacing of V6 to V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3

# M5 and M7 both run north-south, so M6 straps join them: across the memory
# band, where they cross no partition, and in the partitions' rows across the
# west strip, the channels between the partitions and the east edge, where
# they stop short of each partition and keep out of its spine bands. With
# straps across the memory band alone, the channels' cells were fed along M5
# over up to 40 um, and the static drop reached 4.12% of VDD in the south
# channel at x 323 um (run 018).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
set band_bottom_south [[$block getDieArea] yMax]
set band_top_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_NAME)} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    set band_bottom_south [expr {min($band_bottom_south, [$box yMin])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
    set band_top_north [expr {max($band_top_north, [$box yMax])}]
  }
}
set core_bottom [[$block getCoreArea] yMin]
set m6_pitch $::env(PDN_M6_PITCH)
set halo $::env(MACRO_ROW_HALO)
# The memory band's straps begin a halo above the south row; the same pitch
# goes on down to a halo above the south row's bottom edge and up to a halo
# below the north row's top edge, so that none falls in an edge gap.
set m6_band_first [expr {($band_bottom - $core_bottom) / double($dbu) + $halo}]
set m6_lowest [expr {($band_bottom_south - $core_bottom) / double($dbu) + $halo}]
set m6_highest [expr {($band_top_north - $core_bottom) / double($dbu) - $halo - 0.672}]
set m6_offset [expr {$m6_band_first - $m6_pitch * floor(($m6_band_first - $m6_lowest) / $m6_pitch)}]
set m6_count [expr {int(($m6_highest - $m6_offset) / $m6_pitch) + 1}]

# Keep-outs for the grid builder, removed again once the grid is built: each
# partition with half a micron round it, and its spine bands across the die.
# A spine band shows in the partition's view as a gap between its M6 supply
# pins wider than the usual gap, by a fifth or more.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set keep_outs {}
set keep_margin [expr {round(0.5 * $dbu)}]
set spine_bands 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_NAME)} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_outs [odb::dbObstruction_create $block $m6 \
    [expr {[$box xMin] - $keep_margin}] [expr {[$box yMin] - $keep_margin}] \
    [expr {[$box xMax] + $keep_margin}] [expr {[$box yMax] + $keep_margin}]]
  set spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} {
          continue
        }
        set low [odb::Point 0 [$geometry yMin]]
        set high [odb::Point 0 [$geometry yMax]]
        [$inst getTransform] apply $low
        [$inst getTransform] apply $high
        lappend spans [lsort -integer [list [$low getY] [$high getY]]]
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] > $reach} {
      lappend gaps [list $reach [lindex $span 0]]
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {[llength $gaps] < 2} {
    error "no spine bands found in the M6 pins of [$inst getName]"
  }
  set widths [lsort -integer [lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
  set usual [lindex $widths [expr {[llength $widths] / 2}]]
  foreach gap $gaps {
    if {[lindex $gap 1] - [lindex $gap 0] > 1.2 * $usual} {
      lappend keep_outs [odb::dbObstruction_create $block $m6 [$die xMin] [lindex $gap 0] [$die xMax] [lindex $gap 1]]
      incr spine_bands
    }
  }
}
puts "M6 keep-outs: [llength $keep_outs], of which $spine_bands spine bands"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [format %.3f $m6_offset] -number_of_straps $m6_count

# The rows in the gaps between the partitions and the die's north and south
# edges get an M6 pair each, which joins their M5 straps to M7. Without it
# the grid builder laid its own M6 pieces there, some over a partition's
# edge or inside it, with stacked via arrays whose cuts stood 8 nm apart
# (490 V6 spacing faults after detailed routing, run 013).
set core_top [[$block getCoreArea] yMax]
set south_gap [expr {($band_bottom_south - $core_bottom) / double($dbu)}]
set north_gap [expr {($core_top - $band_top_north) / double($dbu)}]
set south_middle [expr {$south_gap / 2 - 0.336}]
set north_middle [expr {($band_top_north - $core_bottom) / double($dbu) + $north_gap / 2 - 0.336}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch [format %.3f [expr {$north_middle - $south_middle}]] -offset [format %.3f $south_middle] -number_of_straps 2

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M9_PITCH) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The partition's supply pins are its M6 straps, clear of the spine bands;
# the top's M7 straps cross them.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_NAME) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# MEMORIES
# The memories' supply pins are M4 rails across the macro. M5 straps over
# each macro join them to the M6 straps of the band. The straps keep 0.9 um
# from the pin edge of a mirrored macro too: at an offset of 0.5 um the last
# pair ended 2 nm from the signal pins of the mirrored halves, and the
# router found no access to any of them.
define_pdn_grid -name memories -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The register files of the byte enables were the only nodes over the 2%
# drop limit (16.7 mV, run 019), fed by three strap pairs across their
# 8.36-um width. Their straps go at half the pitch, five pairs, with the last
# one where it was, 1.75 um from the pin edge.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.9
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
