Amagasaki-LCE integration notes
===============================

``lce_top`` is handed to chip integration as one hardened block with its four match slices inside, and
the ingest chip places it four times. These notes say what is handed over and how the block is put
together. The slice's views are built from its signed-off database. The top has not yet been routed
on the current RTL and the signed-off slice, so its GDS and views are not handed over.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - item
     - contents
     - state
   * - top GDS
     - ``lce_top`` with the four slices merged in
     - built by ``make top-final``, but not yet on the current RTL and the signed-off slice
   * - top views
     - LEF abstract, Liberty, netlist, SPEF and SDC of ``lce_top``
     - not built, except the SDC of each mode (``sdc/lce_top_func.sdc`` and ``sdc/lce_top_shift.sdc``)
   * - slice GDS
     - ``lce_slice``, one layout for all four instances
     - built by ``make slice-final`` from the database of the fourth ECO stage, which is signed off.
       The SRAMs have no layout in the kit and stay empty cells.
   * - slice abstract
     - LEF of ``lce_slice`` with its pins on the spine edge on M4, its M5 supply pins and its blockage up
       to M5
     - built by ``make slice-final-views`` from the final database, in the SS session
   * - slice Liberty
     - timing views of ``lce_slice`` at SS, TT and FF
     - built by ``make slice-final-views`` from the final database and its extraction, each in a session
       with one corner loaded
   * - slice netlist, SPEF and SDC
     - final netlist, the extraction under each corner's name, and the SDC of each mode
     - built by ``make slice-final``, and the SDC is ``sdc/lce_slice_func.sdc`` and
       ``sdc/lce_slice_shift.sdc``
   * - slice port budgets
     - input and output delays of every slice port, derived once from flat timing and held in all four
       placements
     - output hold budgets derived from flat timing on routed data of both levels, and held in all
       four placements
   * - H-tree script
     - the clock tree stage that builds the trunk, the four taps, the band and north strip branches and
       the divider branch, with the leaf trees and their balance
     - built (``make top-htree``), and run on every routed top
   * - flat timing results
     - setup and hold across the hierarchy in both modes, with the tap spread and hold for each slice
       placement
     - script built (``make flat-timing``), and run on a routed top on an earlier RTL, with setup and
       hold misses on the top's own ports and paths

A timing view is written with one corner loaded because with several corners every view would take the
slow corner's clock-to-output. The views are timed with the slice's propagated clock, so each carries
the clock tree path from ``clk`` to the slice's registers, which the top's H-tree reads as the slice's
insertion. ``scan_en`` is left free while they are written, so that they keep the ``scan_in`` and
``scan_en`` arcs that the top times in scan shift. The slice's functional SDC sets no driving cell on
the inputs while the views are written, because the timing model would count that driver into every
arc that the top then times again. The kit has one set of extraction rules, so one extraction serves
every corner, and it is written once under each corner's name.

The top reads the slice's views as they stand and stops when one is missing, and its finish stage
merges the slice's GDS. The slice's sign-off run passes every check on the database of its fourth ECO
stage, so its views and GDS are final.

The top's flow runs to GDS, and the top's sign-off has been run on earlier RTL with misses in setup
and clock slew. Its GDS and views of the current RTL, on the signed-off slice, and flat timing on them,
are open.

Slices
------

The slices sit in two rows on either side of the spine. The west slices are mirrored about the vertical
axis, so that every slice has its pins on the spine edge.

==========  ===========  ===========
instance    position     orientation
==========  ===========  ===========
u_slice0    south-west   MY
u_slice1    south-east   R0
u_slice2    north-west   MY
u_slice3    north-east   R0
==========  ===========  ===========

The top's floorplan script sets the coordinates, with each slice's y on the M4 pitch (0.048 um) so that
its pins lie on the top's M4 tracks. Each slice's clock pin is halfway up its spine
edge, and the H-tree's tap buffer for that slice stands in the spine level with it.

Clocks and resets
-----------------

``clk`` enters at the foot of the spine. ``clk_axi`` is made inside the block and leaves as
``s_axil_aclk`` on the west edge beside the ``s_axil_`` signals, and the chip's AXI4-Lite master must be
clocked by it. ``rst_n`` and ``s_axil_aresetn`` are asynchronous and are synchronized inside. ``rst_n``
must stay low for at least four ``clk`` cycles and ``s_axil_aresetn`` for at least eight, or the reset may
be missed. The port delays are given in the interface description.

Scan chains
-----------

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. In scan shift ``test_mode`` is held at 1 and every
flop runs on ``clk``. The slice's two chains are stitched by location (chain 0 the south half, chain 1
the north half) and reach the top's ports through the slice's scan pins.

The top's own flops are stitched by location in the placed top. The core domain's flops are ordered
branch by branch of the H-tree, from the band through the divider and the four spine stages to the north
strip, and within a branch in 4 um bands from the south edge. Chains 8 and 9 split that order in half.
Chain 10 holds the control domain (``clk_axi``) alone. Where a chain passes from one branch of the
H-tree to another, a lockup latch (``DLLx1``, open while its clock is low) is clocked with the flop
before it and holds that flop's output for half a cycle. The latch adds no shift cycle. The hop into the
divider, which is clocked early, has no latch. No chain ends on a synchronizer's first stage.

A chain that "inverts" gives at ``scan_out`` the complement of what entered ``scan_in``. Every scan flop
inverts, so a chain of odd length inverts. ``make top-scan-shift`` shifts a random pattern through all
eleven chains of the stitched top, with the slice's netlist in each slice, and
``make top-scan-shift-broken`` must fail on chain 9 alone.

The slice's chains below are those of its stitch (Match slice: scan stitch and shift simulation), which
the rerun with the SRAMs between M5 tracks gave again (Match slice: global and detailed routing). The
top's come from the stitch report of the top's run 8 (Top: first routing trials, Loads of the spine),
which has 12,499 scan flops since the spine stages' registers were kept apart. The shift simulation
passed on the top's earlier stitches of 12,358 flops (Top: scan stitch and shift simulation) and has not
run on this one.

=====  ==========================  ========  ======================  ======  =========  =======
chain  ports                       domain    place                   length  polarity   lockups
=====  ==========================  ========  ======================  ======  =========  =======
0      scan_in[0], scan_out[0]     core      u_slice0, its chain 0   3,026   true       0
1      scan_in[1], scan_out[1]     core      u_slice0, its chain 1   3,025   inverts    0
2      scan_in[2], scan_out[2]     core      u_slice1, its chain 0   3,026   true       0
3      scan_in[3], scan_out[3]     core      u_slice1, its chain 1   3,025   inverts    0
4      scan_in[4], scan_out[4]     core      u_slice2, its chain 0   3,026   true       0
5      scan_in[5], scan_out[5]     core      u_slice2, its chain 1   3,025   inverts    0
6      scan_in[6], scan_out[6]     core      u_slice3, its chain 0   3,026   true       0
7      scan_in[7], scan_out[7]     core      u_slice3, its chain 1   3,025   inverts    0
8      scan_in[8], scan_out[8]     core      top, band               6,200   true       0
9      scan_in[9], scan_out[9]     core      top, band to north      6,200   true       5
10     scan_in[10], scan_out[10]   control   top, band west edge     99      inverts    0
=====  ==========================  ========  ======================  ======  =========  =======
