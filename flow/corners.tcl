# Libraries of every timing corner, design and settings for the stages after placement
#
# setup.tcl reads the SS corner alone, and OpenSTA takes no new corner once a Liberty file is read, so
# the stages that repair or report at several corners read the libraries here. CORNERS names them
# (SS FF by default), and a view is written from a session with one corner.

set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
file mkdir $run_dir/reports

# Liberty
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
# FF has a second, later SIMPLE RVT file that the platform doesn't list: the earliest of each is read.
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  # The kit's SRAM has a typical view only, which serves every corner with the SDC's wider derate.
  foreach macro $kit_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Design
read_db $run_dir/$design_input
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc sdc/${level}_$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* ICG*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clock wires run on M5, where the platform's estimate is nearly three times too resistive.
set_wire_rc -clock -layer M5

# Figures of a stage, one line each, for the stage's summary report
proc cell_counts {} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [dict create cells $cells slvt_pct [expr {100.0 * $slvt / $cells}] cell_area_um2 $area \
    hold_buffer_pct [expr {100.0 * $hold_area / $area}]]
}

proc stage_summary {stage} {
  global run_dir corners
  set out [open $run_dir/reports/${stage}_summary.rpt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side label} {max setup min hold} {
      puts $out [format "%s_%s_wns_ps %.1f" $label $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      puts $out [format "%s_%s_tns_ps %.1f" $label $corner \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  dict for {key value} [cell_counts] {
    puts $out [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
  }
  close $out
  puts [read [open $run_dir/reports/${stage}_summary.rpt]]
}
