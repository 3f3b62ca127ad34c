# Bump feed points of the top's grid for the sign-off configuration
#
# The bumps are 16 um pads, one every 43.2 um across and 50 um up for each rail, with the VSS pads half
# a step from the VDD pads. A pad feeds every M9 strap of its net that it covers, at three points along
# the strap. Pads not wholly over the die, or over the notch, are left out. Usage: openroad -exit scripts/power_sources.tcl with DATABASE and OUTPUT set.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set pad_size 16.0
set pad_pitch_x 43.2
set pad_pitch_y 50.0
set pad_origins {VDD {43.74 25.0} VSS {22.14 50.0}}
set along_strap {-6.0 0.0 6.0}

# M9 straps of each net
proc m9_boxes {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Wiring obstructions on M9 (the notch)
set keep_out {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M9"} {
    lappend keep_out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc over_keep_out {x y size} {
  global keep_out
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x + $size / 2 > $x0 && $x - $size / 2 < $x1 && $y + $size / 2 > $y0 && $y - $size / 2 < $y1} {
      return 1
    }
  }
  return 0
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

set out [open $::env(OUTPUT) w]
puts $out "# Bump feed points of the top, written by scripts/power_sources.tcl from the power grid of"
puts $out "# [file tail $::env(DATABASE)] (make top-power-sources). Not edited by hand."
puts $out "\[power\]"
dict for {net origin} $pad_origins {
  set boxes [m9_boxes $net]
  if {![llength $boxes]} {
    error "no M9 strap on $net"
  }
  set points {}
  set pads 0
  lassign $origin x_first y_first
  for {set pad_y $y_first} {$pad_y + $pad_size / 2 <= $die_height} {set pad_y [expr {$pad_y + $pad_pitch_y}]} {
    for {set pad_x $x_first} {$pad_x + $pad_size / 2 <= $die_width} {set pad_x [expr {$pad_x + $pad_pitch_x}]} {
      if {[over_keep_out $pad_x $pad_y $pad_size]} {
        continue
      }
      set straps {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
        set half_width [expr {($x1 - $x0) / 2.0 / $dbu}]
        if {abs($centre - $pad_x) <= $pad_size / 2 - $half_width && $centre ni $straps} {
          lappend straps $centre
        }
      }
      set pad_points {}
      foreach x [lsort -real $straps] {
        foreach offset $along_strap {
          set y [expr {$pad_y + $offset}]
          if {[on_strap $boxes [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] ne ""} {
            lappend pad_points [format {["M9", %.3f, %.1f]} $x $y]
          }
        }
      }
      if {[llength $pad_points]} {
        incr pads
        lappend points {*}$pad_points
      }
    }
  }
  puts "$net: $pads pads, [llength $points] feed points"
  puts $out "sources.$net = \["
  foreach point $points {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out
