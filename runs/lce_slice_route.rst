Match slice: global and detailed routing
========================================

The clock tree database was routed on M2 to M5 by ``flow/slice_route.tcl`` (global route with repair
at SS and FF on its parasitics, ``make slice-grt``) and ``flow/slice_detail_route.tcl``
(``make slice-route``), which starts only when the global route meets timing within 20 ps of setup
and 10 ps of hold at both corners.

Global route
------------

With the placement's layer adjustment of 0.25 the router ran its 50 extra iterations and stopped:

.. code-block:: text

   M3              396352        175716           44.33%             0 /  1 /  2
   M4              306097         89729           29.31%             1 /  0 /  5
   M5              287721         34863           12.12%             0 /  1 /  5
   Total          1279730        410746           32.10%             1 /  2 / 12
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts all four overflowing cells at y = 98.6 to 99.2 um, x = 75.8 to 87.2 um,
which is the north mouth of the 12 um channel between banks 0 and 1. The address and control pins
open north there, and the hold buffers that the SRAM write data needs sit in the channel as well. The
rest of the slice uses under a third of its tracks, so the adjustment was lowered to 0.20 rather than
the floorplan changed. The route then converged after 8 extra iterations with no overflow (30.7% of
the tracks used, 287 mm of wire).

====================  ==============  ==============
figure                SS              FF
====================  ==============  ==============
setup WNS, before     -86.0 ps        +218.9 ps
setup WNS, repaired   -10.6 ps        +208.4 ps
setup TNS, repaired   -17.0 ps        0
hold WNS, before      -4.6 ps         -34.2 ps
hold WNS, repaired    +12.8 ps        -4.3 ps
====================  ==============  ==============

The remaining setup misses are the table read multiplexer (``u_cfg.read_bank[0]`` to
``u_cfg.cfg_rdata[4]``, -10.6 ps, the path that had 154 ps at placement), two ``scan_en`` paths to
clock gates, which the flow times at the functional period only because it leaves ``scan_en`` free,
and a few table update paths of -3 to -4 ps. Repair added 144 buffers for slew and 72 hold buffers,
and hold buffers stay at 7.2% of the cell area.

Detailed route
--------------

The first three detailed routes stopped in the first iteration, a few minutes in, on pins of bank 0
only:

.. code-block:: text

   Failed to find a path between pin u_table.bank\[0\].u_sram.u_ram/rd_out[12] and source aps:
   ( 616 667 3 ) (Idx) / ( 75810 19164 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_table.bank\[0\].u_sram.read_data\[12\]
   in worker of routeBox ( 71820 15960 ) ( 75810 19950 ).

Every failure was in a router tile whose east edge lies at x = 75.81 um, 0.34 um east of bank 0's
pin edge (75.47 um). The router works in tiles of seven 0.57 um global routing cells counted from the
cell grid's origin, and the other banks' pin edges lie 1.2 to 3.7 um inside their tiles. Two changes
that did not help were tried first: an M5 blockage over each SRAM's pin edge, in case pin access went
up to M5 over the macro, and cutting the M5 straps within 2 um of each pin edge. The global router's
``-grid_origin`` did not help either, because the cell grid that the detailed router reads still
starts at 0. A detailed route with the cell grid moved 1.53 um west, which puts every SRAM pin edge at
least 1.22 um inside its tile, passed the point of failure without an error, so the detailed routing
stage now moves the grid that way before it routes.

The lasting fix belongs to the floorplan: with the SRAM channels at 13.13 um instead of 12 um (a
multiple of the 0.054 um site), every pin edge lies at least 1.24 um inside its tile with the grid at
0, and the grid move can go.
