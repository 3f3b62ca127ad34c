# Placement of the top: the shared placement stage with one timing-driven pass in global placement
#
# With the result arbiter in the spine, OpenSTA's required-time search stops the second timing-driven
# pass of global placement on an out-of-range index (RequiredCmp::requiredsSave, from the resizer's
# rebuffering), at 6 threads and at 4 alike. The top therefore reweights its nets once, at 64%
# overflow, where the stock schedule does so at 64% and again at 20%.
rename global_placement global_placement_stock
proc global_placement {args} {
  if {"-timing_driven" in $args} {
    lappend args -timing_driven_net_reweight_overflow 64
  }
  global_placement_stock {*}$args
}

source flow/place.tcl
