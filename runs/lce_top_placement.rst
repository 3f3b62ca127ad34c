Top: first placements
=====================

The top was floorplanned around the four slice abstracts (the placed slice's ``write_abstract_lef`` and
an SS timing view from ``write_timing_model``) and placed by ``make top-place``. Several things had to
change before it placed within the target.

The planned band does not hold the top's cells
----------------------------------------------

With the band and the notch both a third of the height, as planned, global placement stopped at once:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       100186.062 um^2
   [INFO GPL-0018] Movable instances area:      12120.681 um^2
   [ERROR GPL-0301] Utilization 102.297 % exceeds 100%.

The top's netlist is about four times its estimate (see the first synthesis record), and the slices'
halos leave no rows in the row channel or the edge margins, so only the band and the spine hold cells.
The floorplan now sizes the band from the netlist's cell area at a placement utilization of 0.55 of the
rows it counts. The notch stays a sixth of the box, so when the band is taller than a third of the
height a strip of rows opens above the notch. With the netlist of 63,000 cells that gave a die of
316.4 x 375.3 um (band 130.1 um, notch 125.0 um). After the descriptor read fix (8,022 um² of cells
with scan flops) the band is back at its minimum, a third of a 316.4 x 367.7 um die, against the
planned 316 x 351 um. The extra height is the north strip below.

The record output stage sat far from its pins
---------------------------------------------

The first placement that completed missed by 56.6 ps on ``m_axis_tready`` into the master stage's
load enables. The output registers had been pulled into the band, 280 um from their pins. The floorplan
now adds a 10 um strip of rows along the north edge, and places every flop that ``m_axis_tready``
reaches through logic alone (the 146 output registers, the FIFO's read pointer and count and the
credit return) under the ``m_axis_`` pins. They are fixed for global placement and freed for
legalization.

Two smaller faults
------------------

``s_axil_ar*`` in the functional SDC also matched ``s_axil_aresetn``, which then had a 940 ps input delay
as well as its one-period bound (-42 ps). The patterns now name the ports. Legalization lost up to 50 ps
against the repaired placement, so design and setup repair run once more after it, with a 20 ps setup
margin at the top. A repeater left over a slice was out of the legalizer's default reach, which is
widened to 150 by 100 um.

Results
-------

Timing is at SS with the functional SDC and ideal clocks. The RTL changed between the runs, so the
rows compare the flow on the netlist of the day.

==========================================  ==========  ==========  =========
run                                         WNS         TNS         hold WNS
==========================================  ==========  ==========  =========
band sized, output stage free               -56.6 ps    -315.9 ps   +16.4 ps
north strip, output stage under its pins    -30.2 ps    -480.7 ps   +13.7 ps
descriptor read fix, legalizer reach only   -99.5 ps    -950.4 ps   +13.2 ps
incremental placement after repair_design   -8.3 ps     -15.9 ps    +13.2 ps
==========================================  ==========  ==========  =========

The third row is the widened legalizer reach on its own: repeaters that ``repair_design`` had put over
the slices were moved up to 148 um to the nearest rows, which made long wires on the crossbar's paths
(161 ps of wire on one). An incremental global placement right after ``repair_design`` now moves them
onto rows first, and the second repair after legalization only resizes. One repeater still needed the
wide reach (117 um).

The worst paths of the last run run from ``u_extract.u_crossbar.fill[1]`` to
``u_extract.u_crossbar.beat_data[*]`` (-8.3 ps, 14 cells deep, five endpoints below zero). The
``m_axis_tready`` paths into the master stage now pass. ``make top-check`` passes all 17 of its items.

Open: 162 pins above the 320 ps slew limit remain on long data nets (worst 437 ps), to be repaired
after the clock tree. In shift mode the report's only failing path is ``clk`` as data into
``s_axil_aclk`` (-8,457 ps): before the tree the ``clk`` net is one unbuffered net of 6.4 pF, so that
figure means nothing until the tree is built. Global routing of the top was not run here.

