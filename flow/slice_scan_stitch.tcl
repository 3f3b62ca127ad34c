# Scan stitch of the placed slice: two chains by location through every SDFH

set design_input place.odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 2
set band_height 4.0

# Flops
# A synchronizer's first stage may go metastable, so it never ends a chain. The slice has no
# synchronizer, but the rule is kept so that the script serves any level.
set synchronizer_first_stage {*sync*stage1*}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "no SDFH flop in the placed slice"
}

# Chain order
# The flops are split at the median height into a south chain (0) and a north chain (1). Each chain
# runs in horizontal bands from the middle of the slice outwards, alternately west to east and east
# to west, so that it starts beside the scan pins at mid height on the west edge.
set by_height [lsort -real -index 2 $flops]
set half [expr {($flop_count + 1) / 2}]
set middle [lindex $by_height $half 2]
set members [list [lreverse [lrange $by_height 0 [expr {$half - 1}]]] [lrange $by_height $half end]]

set chains {}
foreach chain_flops $members direction {-1 1} {
  set banded {}
  foreach flop $chain_flops {
    lassign $flop inst x y
    set band [expr {int(abs($y - $middle) / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend banded [list $band $key $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $entry 2}]

  # Move a synchronizer's first stage away from the end of the chain
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $synchronizer_first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  lappend chains $order
}

# Input buffers for scan_in
# Every other input has a port buffer from placement, and scan_in had no load then. Each gets the
# same buffer beside its pin, which detailed placement legalizes below.
set input_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch
set total_wire 0.0
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $input_buffer_master "scan_in${chain}_buffer"]
  lassign [pin_centre $scan_in] pin_x pin_y
  $buffer setLocation [expr {$pin_x + 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$buffer findITerm Y] connect $shift_net

  set chain_wire 0.0
  set previous_xy {}
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    set box [$inst getBBox]
    set xy [list [$box xMin] [$box yMin]]
    if {[llength $previous_xy]} {
      set chain_wire [expr {$chain_wire + (abs([lindex $xy 0] - [lindex $previous_xy 0]) + \
        abs([lindex $xy 1] - [lindex $previous_xy 1])) / double($dbu)}]
    }
    set previous_xy $xy
  }

  # The output buffer from placement took a tie cell until now
  set out_driver {}
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq ""} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set out_input [$out_driver findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $shift_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  set total_wire [expr {$total_wire + $chain_wire}]
  lappend report_lines [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d polarity %s first %s last %s hop_um %.0f" \
    $chain $chain $chain $length $polarity [[lindex $order 0] getName] [[lindex $order end] getName] $chain_wire]
}

# Checks
# Every SDFH must sit on a chain and take its SE from scan_en through buffers only.
set on_chain [expr {[llength [lindex $chains 0]] + [llength [lindex $chains 1]]}]
if {$on_chain != $flop_count} {
  error "$on_chain of $flop_count flops are on a chain"
}
proc enable_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set enable_sources {}
set bad_enable 0
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm SE] getNet]
  if {![dict exists $enable_sources $net]} {
    dict set enable_sources $net [enable_source $net]
  }
  if {[dict get $enable_sources $net] ne "scan_en"} {
    incr bad_enable
  }
}
if {$bad_enable} {
  error "$bad_enable flops take SE from elsewhere than scan_en"
}
foreach chain $chains {
  if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
    error "a chain ends on a synchronizer's first stage"
  }
}

detailed_placement
check_placement -verbose

set report [open $run_dir/reports/scan_chains.rpt w]
puts $report "flops $flop_count"
foreach line $report_lines {
  puts $report $line
  puts $line
}
close $report
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order_file [open $run_dir/reports/scan_chain$chain.txt w]
  foreach inst [lindex $chains $chain] {
    puts $order_file [$inst getName]
  }
  close $order_file
}

write_verilog $run_dir/stitch.v
write_db $run_dir/stitch.odb
