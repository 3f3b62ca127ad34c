# Match slice floorplan: core sized from the netlist, SRAM pairs on the outer edge, pins on the spine edge

set design_input synth/1_2_yosys.v
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Core size
set cell_area [standard_cell_area]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_height 0.27
set site_width 0.054
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect_ratio) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_area / $core_width / (2 * $row_height))}]
puts [format "Cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# The outer bank is flush with the core's east edge, so the core width sets every bank's x. It is
# widened by up to seven sites until each bank's M4 pin column lies between two M5 tracks: where a
# track crosses the pins, the detailed router offers a via up to M5 over the macro as their access
# and then finds no path out of its tile (DRT-0255).
set m5_offset 12
set m5_pitch 48
set sram_master [$db findMaster fakeram_256x128]
set sram_width [$sram_master getWidth]
set pin_west $sram_width
set pin_east 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_west [expr {min($pin_west, [$box xMin])}]
      set pin_east [expr {max($pin_east, [$box xMax])}]
    }
  }
}
set site [expr {round($site_width * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set channel [expr {round($sram_channel * $dbu)}]

proc sram_columns {core_east} {
  global sram_width channel
  return [list \
    [expr {$core_east - 4 * $sram_width - 2 * $channel}] MY \
    [expr {$core_east - 3 * $sram_width - $channel}] R0 \
    [expr {$core_east - 2 * $sram_width - $channel}] MY \
    [expr {$core_east - $sram_width}] R0]
}

# Distance in dbu from the pin column to the nearest M5 track, negative where a track crosses it
proc track_clearance {x orientation} {
  global sram_width pin_west pin_east m5_offset m5_pitch
  if {$orientation eq "MY"} {
    set west [expr {$x + $sram_width - $pin_east}]
    set east [expr {$x + $sram_width - $pin_west}]
  } else {
    set west [expr {$x + $pin_west}]
    set east [expr {$x + $pin_east}]
  }
  set phase [expr {($west - $m5_offset) % $m5_pitch}]
  return [expr {min($m5_pitch - $phase - ($east - $west), $phase)}]
}

set base_sites [expr {round($core_width / $site_width)}]
set best_clearance -1e9
foreach extra {0 1 2 3 4 5 6 7} {
  set clearance 1e9
  foreach {x orientation} [sram_columns [expr {$margin + ($base_sites + $extra) * $site}]] {
    set clearance [expr {min($clearance, [track_clearance $x $orientation])}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_extra $extra
  }
}
if {$best_clearance <= 0} {
  error "no core width puts every SRAM pin column between two M5 tracks"
}
set core_width [expr {($base_sites + $best_extra) * $site_width}]
puts [format "Core widened by %d sites to %.3f um, SRAM pins %d nm from the nearest M5 track" \
  $best_extra $core_width $best_clearance]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
if {[lindex $m5_tracks 0] != $m5_offset || [lindex $m5_tracks 1] - [lindex $m5_tracks 0] != $m5_pitch} {
  error "the M5 tracks are not those that the SRAM columns were chosen for"
}

# SRAMs
# Four banks stand on the east (outer) edge as two pairs, MY beside R0, so that each pair's pin edges
# face a shared channel. The outer R0 bank is flush with the core. Centred vertically, each channel
# opens north onto the address and control pins and south onto the read data.
set srams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set core_east [expr {$margin + round($core_width / $site_width) * $site}]
# The bank's y is a whole number of rows that also puts the centre of every M4 pin on an M4 track:
# with the pins 12 nm off their tracks, each wire into a pin overlaps the macro's M4 obstruction
# beside it, and the detailed router leaves thousands of shorts at the pin columns.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_offset}]
set pin_centres {}
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set pin_phases [lsort -unique [lmap centre $pin_centres {expr {$centre % $m4_pitch}}]]
if {[llength $pin_phases] != 1} {
  error "the SRAM's M4 pins are not on one pitch of $m4_pitch nm: phases $pin_phases"
}
set row [expr {round($row_height * $dbu)}]
set centred_rows [expr {round(($die_height - $sram_height) / 2 / $row_height)}]
set sram_rows ""
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
  set y [expr {($centred_rows + $step) * $row}]
  if {($y + [lindex $pin_phases 0] - $m4_offset) % $m4_pitch == 0} {
    set sram_rows [expr {$centred_rows + $step}]
    break
  }
}
if {$sram_rows eq ""} {
  error "no row within eight of the centre puts the SRAM's M4 pins on M4 tracks"
}
set sram_y [expr {$sram_rows * $row_height}]
puts [format "SRAMs at y %.3f um, %d rows from centred, M4 pins on tracks" $sram_y [expr {$sram_rows - $centred_rows}]]
foreach sram $srams {x orientation} [sram_columns $core_east] {
  place_macro -macro_name $sram -location [list [expr {$x / double($dbu)}] $sram_y] -orientation $orientation -exact
}

# Rows and taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Every pin is on the spine edge (west here; the top mirrors the west slices), on M4. The table access
# and the feed come in south of the clock, the result leaves north of it, and clk sits halfway up.
set pin_x 0.048
set pin_pitch 0.24
set group_gap 0.192
set clock_y [expr {$die_height / 2}]
place_pin_row clk $pin_layer $pin_x $clock_y $pin_pitch

set y [expr {$clock_y - $pin_pitch - $group_gap}]
foreach group [list [ports_like {rst scan_*}] [ports_like {feed_* credit_*}] [ports_like {cfg_*}]] {
  set ports [lreverse $group]
  place_pin_row $ports $pin_layer $pin_x $y [expr {-$pin_pitch}]
  set y [expr {$y - [llength $ports] * $pin_pitch - $group_gap}]
}
place_pin_row [ports_like {result_*}] $pin_layer $pin_x [expr {$clock_y + $pin_pitch + $group_gap}] $pin_pitch

write_db $run_dir/floorplan.odb
