source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLIP-FLOPS
# Each plain flip-flop is replaced by the scan flip-flop of the same
# threshold flavour, under the same name and on the same nets. The scan
# input stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)\$" [$master getName] -> flavour]} {
      continue
    }
    set scan_master [$db findMaster ${scan}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
}

global_connect

# Flip-flops that keep their plain cell: those with an asynchronous set or
# clear, such as the reset synchronizers and the DFI phase-valid flops
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend kept "[$inst getName] [$master getName]"
  }
}
set report [open $build_dir/reports/scan_insert.rpt w]
puts $report "scan flip-flops: $swapped"
puts $report "flip-flops off the chains: [llength $kept]"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts "scan flip-flops: $swapped, off the chains: [llength $kept]"

save_stage
