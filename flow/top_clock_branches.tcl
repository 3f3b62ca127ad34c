# Clock branches of the top's H-tree, and legalization, shared by the stages from the scan stitch on
#
# Every register of the top hangs on one branch: stage0 to stage3 (the spine stage of slice k, clocked
# from that slice's tap), divider (the divide-by-2 register), axi (clk_axi), band (the rows below the
# slices and the spine up to the row channel) and north (the spine above the row channel and the
# north strip). A register behind a clock gate takes the gate's branch.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate or the clk_axi mux that clocks INST, or "" on clk itself
proc clock_source {inst} {
  set pin ""
  foreach name {CLK CK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && $pin ne ""} {
      break
    }
  }
  if {$pin eq "" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [$driver getName] eq "u_clock_reset.u_clock_mux.u_mux"} {
      return $driver
    }
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A spine stage's register is clocked from its slice's tap when it stands beside that slice: within
# 45 um of the spine's centre and at most 20 um beyond the slice's top or foot. The placer sets some
# stage registers far off, such as the configuration address copies beside the control slave at the
# band's west edge; on the tap's tree those stretched it over the whole die (one leaf tree had
# branch points at x = 1.5 um and sinks 250 ps apart), so they join the band or the north branch by
# their height, as the registers around them do.
proc beside_slice {inst lane} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slice [[$block findInst u_slice$lane] getBBox]
  set spine_centre [expr {([[[$block findInst u_slice0] getBBox] xMax] + [[[$block findInst u_slice1] getBBox] xMin]) / 2.0}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {abs($x - $spine_centre) <= 45 * $dbu && $y >= [$slice yMin] - 20 * $dbu && $y <= [$slice yMax] + 20 * $dbu}]
}

proc clock_branch {inst} {
  global band_height slice_rows_split
  set source [clock_source $inst]
  if {$source ne ""} {
    if {[$source getName] eq "u_clock_reset.u_clock_mux.u_mux"} {
      return axi
    }
    set inst $source
  }
  set name [$inst getName]
  if {[string match scan_lockup_* $name]} {
    return [clock_branch [clock_driver [[$inst findITerm D] getNet]]]
  }
  if {[regexp {^lanes\\?\[([0-3])\\?\]\.u_spine_stage\.} $name -> lane] && [beside_slice $inst $lane]} {
    return stage$lane
  }
  if {[string match u_clock_reset.divider* $name]} {
    return divider
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  return [expr {$y < $slice_rows_split ? "band" : "north"}]
}

# Heights that split the branches: the foot of the slices and the middle of the row channel
proc branch_heights {} {
  global band_height slice_rows_split
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south [$block findInst u_slice0]
  set north [$block findInst u_slice2]
  set band_height [expr {[[$south getBBox] yMin] / double($dbu)}]
  set slice_rows_split [expr {([[$south getBBox] yMax] + [[$north getBBox] yMin]) / (2.0 * $dbu)}]
}

# Legalization with the default reach, and a wider one for the few buffers that repair leaves over a
# slice, 60 um or more from the nearest row
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "Legalization with the default reach failed: $message"
    detailed_placement -max_displacement {150 100}
  }
}
