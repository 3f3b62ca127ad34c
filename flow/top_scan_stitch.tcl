# Scan stitch of the placed top: chains 8 and 9 through the core domain, chain 10 through clk_axi

set design_input place.odb
source flow/setup.tcl
source flow/top_clock_branches.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
branch_heights

# Flops and their branches
set synchronizer_first_stage {*sync*stage1*}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}] [clock_branch $inst]]
  if {[lindex $entry 3] eq "axi"} {
    lappend axi_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set flop_count [expr {[llength $core_flops] + [llength $axi_flops]}]
if {![llength $core_flops] || ![llength $axi_flops]} {
  error "no core or no clk_axi flop in the placed top"
}

# Order
# Within a branch the flops run in horizontal bands 4 um tall from the south edge up, alternately west
# to east and east to west, so that the chains start beside the scan pins. The branches follow one
# another from the band up the spine to the north strip, so that a chain changes branch only a few
# times, and each change gets a lockup latch.
set band_step 4.0
set branch_order {band divider stage0 stage1 stage2 stage3 north axi}
proc serpentine {flops} {
  global band_step branch_order
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y branch
    set band [expr {int($y / $band_step)}]
    lappend keyed [list [lsearch $branch_order $branch] $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set sorted [lsort -real -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# A synchronizer's first stage may go metastable, so it never ends a chain.
proc keep_off_end {order} {
  global synchronizer_first_stage
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $synchronizer_first_stage [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  return $order
}

set core_order [serpentine $core_flops]
set half [expr {([llength $core_order] + 1) / 2}]
set chains [list \
  8 [keep_off_end [lrange $core_order 0 [expr {$half - 1}]]] \
  9 [keep_off_end [lrange $core_order $half end]] \
  10 [keep_off_end [serpentine $axi_flops]]]

# Port buffers
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set input_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Stitch
# A lockup latch, open while its clock is low, is clocked with the flop before it and holds that
# flop's output for half a cycle, so that the next branch may be clocked later by up to that much.
# The hop into the divider takes none: the divider is clocked about 250 ps before every other branch,
# so that hop has hold to spare, and a latch's half cycle only cost it setup (it missed by 221 ps at
# SS in functional timing, where the scan input's setup is checked whatever scan_en is).
set report_lines {}
set lockup_count 0
foreach {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set buffer [odb::dbInst_create $block $input_buffer_master "scan_in${chain}_buffer"]
  lassign [pin_centre $scan_in] pin_x pin_y
  $buffer setLocation $pin_x [expr {$pin_y + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$scan_in getNet]
  set shift_net [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$buffer findITerm Y] connect $shift_net

  set previous {}
  set chain_lockups 0
  set hop_wire 0.0
  foreach flop $order {
    lassign $flop inst x y branch
    if {[llength $previous]} {
      lassign $previous previous_inst previous_x previous_y previous_branch
      set hop_wire [expr {$hop_wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$branch ne $previous_branch && $branch ne "divider"} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
        $latch setLocation [expr {round($previous_x * $dbu)}] [expr {round($previous_y * $dbu)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $shift_net
        set shift_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $shift_net
        incr chain_lockups
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    set previous $flop
  }
  incr lockup_count $chain_lockups

  # The port's output buffer from placement took a tie cell until now
  set out_driver [clock_driver [$scan_out getNet]]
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
  set branches [lsort -unique [lmap flop $order {lindex $flop 3}]]
  lappend report_lines [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d polarity %s lockups %d branches %s first %s last %s hop_um %.0f" \
    $chain $chain $chain $length [expr {$length % 2 ? "inverting" : "non-inverting"}] $chain_lockups \
    [join $branches ,] [[lindex $order 0 0] getName] [[lindex $order end 0] getName] $hop_wire]
}

# Checks
# Every SDFH sits on exactly one chain and takes its SE from scan_en through buffers only.
set on_chain 0
foreach {chain order} $chains {
  incr on_chain [llength $order]
  if {[string match $synchronizer_first_stage [[lindex $order end 0] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
}
if {$on_chain != $flop_count} {
  error "$on_chain of $flop_count flops are on a chain"
}
proc enable_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set enable_sources {}
set bad_enable 0
foreach flop [concat $core_flops $axi_flops] {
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

detailed_placement
check_placement -verbose

# Report, with the slices' chains as the top's chains 0 to 7
set report [open $run_dir/reports/scan_chains.rpt w]
puts $report "flops $flop_count lockups $lockup_count"
foreach line $report_lines {
  puts $report $line
  puts $line
}
close $report
foreach {chain order} $chains {
  set order_file [open $run_dir/reports/scan_chain$chain.txt w]
  foreach flop $order {
    puts $order_file [[lindex $flop 0] getName]
  }
  close $order_file
}

write_verilog $run_dir/stitch.v
write_db $run_dir/stitch.odb
