# Hold buffer area and SLVT cells as shares of one level's standard cells (DB, LEVEL)
#
# Hold buffers are the instances that repair_timing -hold adds, which it names hold<number>: buffers,
# or at the top also the kit's delay cells (HB1xp67 to HB4xp67), which its hold repair may use. Taps,
# fill and decap are no cells here, nor are macros and hardened blocks.

set hold_target 10.0
set slvt_target 32.0

if {![file exists $::env(DB)]} {
  puts "FAIL cell mix: $::env(DB) does not exist"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    puts "FAIL cell mix: $name of [$inst getName] is no cell of the kit's three Vt libraries"
    exit 1
  }
  incr cells
  dict incr vt_counts $vt
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB[1-4]xp67_)} $name]} {
      puts "FAIL cell mix: [$inst getName] has a hold repair name but is a $name"
      exit 1
    }
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters $name
  }
}
if {$cells == 0} {
  puts "FAIL cell mix: no standard cell in $::env(DB)"
  exit 1
}

set failed 0
set hold_share [expr {100.0 * $hold_area / $area}]
set pass [expr {$hold_share < $hold_target}]
incr failed [expr {!$pass}]
puts [format "%s hold_buffer_share %s: %.2f%% of %.1f um2 of cells (%d buffers, %.1f um2, %s), under %.0f%%" \
  [expr {$pass ? "PASS" : "FAIL"}] $::env(LEVEL) $hold_share $area $hold_count $hold_area \
  [expr {$hold_count ? [join [dict keys $hold_masters] " "] : "none"}] $hold_target]

set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
set pass [expr {$slvt_share <= $slvt_target}]
incr failed [expr {!$pass}]
puts [format "%s slvt_share %s: %.2f%% of %d cells (LVT %d, RVT %d, SLVT %d), at most %.0f%%" \
  [expr {$pass ? "PASS" : "FAIL"}] $::env(LEVEL) $slvt_share $cells {*}[dict values $vt_counts] $slvt_target]

puts "[expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
