# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and threshold
#
# The kit's scan flop has only QN, like DFFHQN, so D, CLK and QN keep their nets and the chains will
# invert. SE goes to scan_en. Until the chains are stitched, each flop's SI takes its own QN, which
# keeps SI driven and local without a high-fanout tie net. A flop that the floorplan placed keeps its
# place.

set design_input pdn.odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFH${drive}_ASAP7_75t_$vt]
  }
}

set swapped 0
foreach flop $flops {
  lassign $flop inst scan_master_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master_name] $name]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
set report [open $run_dir/reports/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "remaining $remaining"
close $report
puts "Swapped $swapped flops for scan flops, $remaining DFFHQN left"
if {$remaining > 0} {
  error "$remaining DFFHQN flops were not swapped"
}

write_db $run_dir/scan.odb
