# Abstract and timing view of the finished slice for the top, written with one corner loaded
#
# With several corners in one session every view would take the slow corner's clock-to-output, so
# make runs this once for each of SS, TT and FF (CORNERS), and the SS session also writes the LEF.
# The functional SDC leaves set_driving_cell out while writing_views is set, because
# write_timing_model would count the driver into every arc that the top then times again.

set writing_views 1
set ::clock_tree_built 1
set design_input final.odb
source flow/corners.tcl
if {[llength $corners] != 1} {
  error "views are written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

# scan_en is left free, as in the flow's own timing, so that the view keeps the scan_in and scan_en
# arcs that the top times in scan shift.
unset_case_analysis [get_ports scan_en]
read_spef $run_dir/final_$corner.spef

# The view carries the slice's delays without its SDC's derates: the top derates the view's arcs
# with its own, early and late. With the late derate baked into the view's single arc, the top's
# hold checks on the slice's outputs were about 44 ps optimistic against flat timing.
unset_timing_derate

file mkdir $run_dir/views
write_timing_model -library_name lce_slice_$corner -cell_name lce_slice $run_dir/views/lce_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/views/lce_slice.lef
}
