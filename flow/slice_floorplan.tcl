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

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# Four banks stand on the east (outer) edge as two pairs, MY beside R0, so that each pair's pin edges
# face a shared channel. The outer R0 bank is flush with the core. Centred vertically, each channel
# opens north onto the address and control pins and south onto the read data.
set srams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set core_east [expr {$core_margin + $core_width}]
set sram_y [expr {$row_height * round(($die_height - $sram_height) / 2 / $row_height)}]
set sram_x [list \
  [expr {$core_east - 4 * $sram_width - 2 * $sram_channel}] \
  [expr {$core_east - 3 * $sram_width - $sram_channel}] \
  [expr {$core_east - 2 * $sram_width - $sram_channel}] \
  [expr {$core_east - $sram_width}]]
foreach sram $srams x $sram_x orientation {MY R0 MY R0} {
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation -exact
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
