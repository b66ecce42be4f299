source flow/common.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3

# M6 straps stay out of the reserved bands. The bands repeat every third of
# the core height and cover the middle third of each period, so a strap set
# whose offset lies outside that middle third is clear of every band.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set period [expr {$core_height / $::env(M6_BANDS)}]
set band_height [expr {$core_height * $::env(M6_BAND_SHARE) / $::env(M6_BANDS)}]
set strap_pair [expr {2 * 0.288 + 0.096}]
set clearance 0.5
set window [expr {$period - $band_height - 2 * $clearance - $strap_pair}]
set sets [expr {int($window / $::env(PDN_M6_PITCH)) + 1}]
set window_start [expr {($period + $band_height) / 2 + $clearance}]
for {set i 0} {$i < $sets} {incr i} {
  set offset [expr {$window_start + ($sets > 1 ? $i * $window / ($sets - 1) : $window / 2)}]
  if {$offset >= $period} {
    set offset [expr {$offset - $period}]
  }
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset [format %.3f $offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
