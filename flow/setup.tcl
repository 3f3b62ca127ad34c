# Libraries, design and settings shared by every stage (signoff slow corner: SS, 0.63 V, 100 C)

set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
file mkdir $run_dir/reports

# Liberty
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $kit_macros {
  read_liberty $lib_dir/$macro.lib
}
foreach view $block_views {
  read_liberty $view.lib
}

# Design
# A stage names its input (a netlist or a database) in design_input before sourcing this file.
if {[file extension $design_input] eq ".odb"} {
  read_db $run_dir/$design_input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach view $block_views {
    read_lef $view.lef
  }
  read_verilog $run_dir/$design_input
  link_design $level
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc sdc/${level}_$mode.sdc
source $platform_dir/setRC.tcl

# Cells the resizer may not pick. DFFHQx4 has no scan twin, the x1p and xp sizes congest the pin
# access, and ICG sizes stay as the RTL instantiated them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* ICG*}

# Standard cell area of the netlist in um2. Every DFFHQN becomes an SDFH of the same drive before
# placement, so flops are counted at SDFH area.
proc standard_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Pin helpers for the floorplans
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Places PORTS in order along one edge, from (X, Y) in steps of STEP um. Pins on a horizontal layer
# stand on a vertical edge and step up it; pins on a vertical layer stand on a horizontal edge and step
# along it. Each centre is snapped to the layer's tracks (pitch 0.048 um, offset 0.012 um on M4 and M5).
proc place_pin_row {ports layer x y step} {
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set pin_size [expr {$horizontal ? {0.096 0.024} : {0.024 0.096}}]
  foreach port $ports {
    if {$horizontal} {
      set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    } else {
      set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $pin_size
    if {$horizontal} {
      set y [expr {$y + $step}]
    } else {
      set x [expr {$x + $step}]
    }
  }
}

