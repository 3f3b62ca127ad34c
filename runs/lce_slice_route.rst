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

The detailed route stopped in its first iteration, a few minutes in, on pins of bank 0
only:

.. code-block:: text

   Failed to find a path between pin u_table.bank\[0\].u_sram.u_ram/rd_out[12] and source aps:
   ( 616 667 3 ) (Idx) / ( 75810 19164 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_table.bank\[0\].u_sram.read_data\[12\]
   in worker of routeBox ( 71820 15960 ) ( 75810 19950 ).

The failures were all at pins of bank 0 at first. The router works in tiles of seven 0.57 um global
routing cells, and bank 0's pin edge (75.47 um) lies 0.34 um inside a tile edge, where the other banks
have 1.2 to 3.7 um. Three changes were tried against that reading and did not help: the global
router's ``-grid_origin`` (the cell grid that the detailed router reads still starts at 0), an M5
blockage over each SRAM's pin edge, and cutting the M5 straps within 2 um outside each pin edge. With
the cell grid itself moved 1.53 um west, so that every pin edge lay at least 1.22 um inside its tile,
the route passed the first point of failure but stopped at 70% of the first iteration with 23 of the
same errors, now on pins of banks 0 and 3 in tiles that hold the pin edges well inside them.

What sets banks 0 and 3 apart is where the M5 tracks (x = 0.012 + 0.048k um) fall. The pins are M4
squares of 0.024 um at the macro edge, under an M4 obstruction that covers the whole macro. An M5
track crosses the pins of banks 0 and 3 (at 75.468 and 132.924 um) and misses those of banks 1 and 2,
which route. Pin access then most likely offers a via up to M5, from where a path would have to run
over the macro beyond the tile. The SRAMs are placed with ``place_macro -exact``, which keeps them off
the track grid; the placement should put every bank at the same M5 track phase as banks 1 and 2 (or
let ``place_macro`` snap them to the tracks). The grid move was taken out again, and the slice has no
detailed route yet.
