# Corners of the top's stages after the tree: the kit's libraries and the slice's timing view at each
# corner, the functional SDC with port budgets from the built tree, and propagated clocks

source flow/corners.tcl
source flow/lce_top/backend.tcl

# The slice's views are read after the database, and the SDC is read again once they are, so that
# the mean arrival at the registers is measured with the slices timed.
foreach corner $corners {
  read_liberty -corner $corner ${block_views}_$corner.lib
}
set ::clock_tree_built 1
# A stage on extracted parasitics names its SPEF in ::stage_spef. It is read ahead of the SDC, whose
# port budgets take the mean clock arrival when it is read, over a placement estimate that stands in
# for the nets that the stage makes or changes (without it the resizer fell back on wire load models,
# run 17).
# A stage on estimated parasitics names the estimate in ::stage_parasitics (placement or
# global_routing), made here ahead of the SDC for the same reason: the SDC picks the ports' reference
# register on the parasitics loaded when it is read. Picked on none, run 25's reference read 520.9 ps
# at SS on the global route where the mean was 430.5 ps, and 231.6 ps at FF against 266.6 ps.
if {[info exists ::stage_spef]} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::stage_spef
  }
} elseif {[info exists ::stage_parasitics]} {
  estimate_parasitics -$::stage_parasitics
}
read_sdc sdc/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# The flow leaves scan_en free, so that shift paths are timed and repaired too. Sign-off holds it at 0
# in func and times shift in its own mode.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

source flow/top_clock_branches.tcl

# The divided clock's path from the divider register to the test clock mux carries clk_axi, though
# repair sees it as data. The divider takes the clock early, so its data loads (its own next state and
# the AXI edge registers) see hold misses, and hold repair answered them with twelve buffers on that
# path (340 ps), which made clk_axi about 480 ps late. The path's nets are kept from repair, so that
# the hold buffers for those loads go on their own nets.
proc divider_path_nets {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_reset.u_clock_mux.u_mux]
  set found {}
  foreach input [$mux getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set nets {}
    set net [$input getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      lappend nets [$net getName]
      set driver [clock_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[string match {u_clock_reset.divider$*} [$driver getName]]} {
        lappend found {*}$nets
        break
      }
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  if {![llength $found]} {
    error "no path of inverters and buffers from the divider register to the test clock mux"
  }
  return $found
}
set divider_nets [divider_path_nets]
set_dont_touch [lmap name $divider_nets {get_nets [string map {[ \\[ ] \\]} $name]}]
puts "Kept from repair, the divided clock's nets: $divider_nets"

# m_axis_tready drives some 150 load enables of the output stage. Hold repair answered a 4 ps miss
# at FF on the output stage's beat count with a 116 ps delay cell at the port's buffer, ahead of every
# enable, which left those enables -106 ps short of setup at SS. The port's first two nets are kept
# from repair, so that hold buffers go on the count's own branch.
set ready_net [[[ord::get_db_block] findBTerm m_axis_tready] getNet]
set ready_nets [list [$ready_net getName]]
foreach iterm [$ready_net getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend ready_nets [[$output getNet] getName]
    }
  }
}
set_dont_touch [lmap name $ready_nets {get_nets [string map {[ \\[ ] \\]} $name]}]
puts "Kept from repair, m_axis_tready's nets: $ready_nets"

# With SS and FF loaded in one session, OpenSTA gives clk_axi the slow corner's latency up to the
# divider at the fast corner too, so at FF every crossing between clk and clk_axi reads a hold miss
# that a session with FF alone does not (about 100 ps). Hold repair answered them with up to twenty
# buffers a path, which then broke those paths' setup at SS by up to 146 ps. The flow's stages
# therefore leave hold between the two clocks out; setup between them is still timed and repaired.
# Sign-off times them with one corner loaded and the functional SDC alone, and flat timing reads them
# again; misses there are mended by ECO. The AXI ports' paths, between clk_axi and the forwarded
# s_axil_aclk, suffer the same: at FF the forwarded clock read 281 ps as a launch and 581 ps as a
# capture, so those ports missed hold by up to 115 ps, where a session with FF alone gives them
# +173 ps on the inputs and +176 ps on the outputs. Their hold is left out of the flow as well.
# The exception from clk to clk_axi also takes in paths from ports timed against clk, such as the AXI
# chain's scan input into the AXI domain's first flop, where run 14's sign-off read -79.3 ps of hold
# at SS. A stage with one corner loaded may set ::time_axi_port_hold to time the AXI ports' hold; the
# func ECO sessions do, and lift the exceptions between clk and clk_axi as well (see top_eco.tcl).
set axi_port_hold [expr {[info exists ::time_axi_port_hold] && $::time_axi_port_hold && [llength $corners] == 1}]
# Each line names the clocks at both ends, so that hold inside the AXI domain (clk_axi to clk_axi) is
# timed and repaired here.
if {[llength [get_clocks -quiet clk_axi]]} {
  if {$axi_port_hold} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_axi]
  } else {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks {clk_axi s_axil_aclk}]
  }
  set_false_path -hold -from [get_clocks {clk_axi s_axil_aclk}] -to [get_clocks clk]
  if {!$axi_port_hold} {
    set_false_path -hold -from [get_clocks s_axil_aclk] -to [get_clocks clk_axi]
    set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks s_axil_aclk]
  }
}

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's list bars along
# with every other *xp* cell. With BUFx2 cells of about 28 ps alone, some 4,300 hold misses at FF,
# three quarters of them on scan inputs, took the repair to its buffer limit (RSZ-0060).
set hold_delay_cells [lmap size {1 2 3 4} {string cat */HB${size}xp67_ASAP7_75t_*}]
proc repair_hold {margin} {
  global hold_delay_cells hold_buffer_percent
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
  set_dont_use [get_lib_cells $hold_delay_cells]
}
