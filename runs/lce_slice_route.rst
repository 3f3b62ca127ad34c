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

SRAMs between M5 tracks
-----------------------

A bank's signal pins are one column of 0.024 um M4 squares along its pin edge, and the M5 tracks lie
at x = 0.012 + 0.048k um. With the R0 bank flush with the core and the MY bank of each pair 12 um
away, the two pin columns of a pair fall at the same phase of the track grid, mirrored, so no position
of the pair keeps both columns between two tracks. The channel is now 12.016 um (a third of a track
pitch more), and the floorplan widens the core one site (0.054 um) at a time until every column is
clear, which took three sites:

.. code-block:: text

   Cells 3614 um2, SRAMs 5618 um2, core 149.09 x 114.48 um
   Core widened by 3 sites to 149.256 um, SRAM pins 8 nm from the nearest M5 track

=====  ===========  ==============  ==================  ==================
bank   orientation  pin column      before (um)         now (um)
=====  ===========  ==============  ==================  ==================
0      MY           east edge       75.450 to 75.474    75.580 to 75.604
1      R0           west edge       87.474 to 87.498    87.620 to 87.644
2      MY           east edge       120.890 to 120.914  121.036 to 121.060
3      R0           west edge       132.914 to 132.938  133.076 to 133.100
=====  ===========  ==============  ==================  ==================

Before the change, tracks at 75.468 and 132.924 um crossed the columns of banks 0 and 3. The
floorplan check has a rule of its own for this now (``sram tracks``), which fails on banks 0 and 3 of
its bad case. The core is 149.3 x 114.5 um (1.30 to 1) and the placed utilization is 54.7%.

The stages from the floorplan on were run again. Scan stitching gave the same chains (3,026 and
3,025 flops, chain 1 inverting). After the tree, setup had +35.9 ps at SS and hold +3.7 ps at FF. The
global route converged after 11 extra iterations with no overflow (M3 41% and M2 36% used, 286 mm of
wire).

Repair on the global route
--------------------------

Before repair the global route read -220 ps of setup at SS and -51 ps of hold at FF. In the earlier
run, repair had stopped at +3.2 ps of setup and +5.2 ps of hold by its own count, and legalizing its
cells and rerouting their nets then took 14 ps and 9 ps back. Repair now aims 10 ps past zero for
both, and a second round runs where a corner still misses after the reroute. The first round left
-22.7 ps on the table read path, and the second closed it:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -16.492 |      -16.5 |      -39.2 |      6 | u_cfg.cfg_rdata\[30\]$_DFF_P_/D
    final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   11.317 |        0.0 |        0.0 |      0 | u_cfg.cfg_rdata\[30\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 90 hold buffers.

The worst setup path is still the table read multiplexer, ``u_cfg.read_bank[1]`` to
``u_cfg.cfg_rdata[30]``, at +11.3 ps. It starts at a register by the SRAMs, whose clock arrives at
365 ps, and ends by the pins at 291 ps, because the clock enters at the pin edge.

=====================  =============  =============  =============
figure                 earlier run    first round    second round
=====================  =============  =============  =============
setup WNS, SS          -10.6 ps       -22.7 ps       +11.3 ps
setup TNS, SS          -17.0 ps       -67.9 ps       0
hold WNS, SS           +12.8 ps       +12.5 ps       +14.8 ps
hold WNS, FF           -4.3 ps        +3.0 ps        +3.7 ps
cell area              4,349 um2      4,402 um2      4,413 um2
hold buffers           7.2%           8.4%           8.5%
SLVT cells             5.6%           5.4%           5.4%
=====================  =============  =============  =============

Detailed route with the SRAMs between tracks
--------------------------------------------

The detailed route now passes the SRAM pins. Its first iteration went through 70% and on to the end
with no DRT-0255, where the earlier run had stopped on 22 pins of banks 0 and 3. It routes on M2 to
M5 only (no wire above M5 after the first iteration), but it converges slowly. Each of the first four
iterations took 35 to 50 minutes on six threads:

==========  ==========  ==============
iteration   markers     time
==========  ==========  ==============
0           17,858      38 min
1           6,734       50 min
2           5,636       46 min
3           3,261       35 min
==========  ==========  ==============

After the third optimization iteration most of the markers are on M4:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0     11      0    174      0
   Metal Spacing        2     31     74      0    805      0     10
   Rect Only            0      0      0      0     60      0      0
   Short                0     13     12      0   1084     15      6
   eolKeepOut           0     30     33      0    834      0     21

That points at the grid rather than at the SRAMs. The core's M4 straps are 0.024 um wide, one track
width, and run midway between two rails at a pitch of 11.34 um (42 rows). Neither the midpoint of a row
nor the pitch is a multiple of the M4 track pitch (0.048 um), so the 50 straps lie 3 to 21 nm off the
nearest track, each one taking two tracks and leaving wires on the tracks beside it too close. The M2 to
M5 via stacks at every rail under every M5 strap add M4 pads off the grid as well, as in the platform's
own grid. We have not yet placed the markers against the straps, which needs the router's final
report. The next grid should put the M4 straps on M4 tracks, at a multiple of 2.16 um (where rows and
M4 tracks meet again) from a track near the middle of a row. With a pitch of 12.96 um (48 rows) and
VSS 6.48 um from VDD, a trial of the power grid stage alone put all 43 straps on tracks and left both
nets connected. That reruns every stage from the power grid.

The route was still in its fourth iteration when this record was written, so the slice has no final
database, GDS, SPEF or views from a finished layout yet.

Sign-off so far
---------------

What could be judged without a finished layout was run with ``signoff``:

==========================================  ========================================================
check                                       result
==========================================  ========================================================
lock, design, bench                         pass
coverage                                    pass
mutants                                     fail: 25 of 30 caught over all modules (85% needed)
size                                        pass, 18,996 of 48,000 planned cells
structure, equiv, rtl, crossings, gatesim   pass on the netlist of the global-routed database
early (sdc, constrained, exceptions, taps)  pass on the global-routed database
==========================================  ========================================================

A whole run (``signoff run signoff/lce_slice.toml``) then ended in SIGNOFF FAIL on mutants alone,
with every layout, timing and deck check open for want of a final database. The logic checks in the
table read the netlist that ``signoff`` writes from the database, which the detailed
route does not change, so they are expected to hold on the final layout. The layout, timing and deck
checks (placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical) were not run, since they need the finished layout. Views for the top were written
from the global-routed database (estimated parasitics, one corner a session, without the driving
cell) as a stand-in until the finished slice's views replace them at the same paths.

M4 straps on tracks
-------------------

The M4 tracks lie at y = 0.012 + 0.048k um. The 11.34 um straps started at the middle of row 21
(6.333 um) and every one sat 3, 9, 15 or 21 nm off its nearest track. The grid now has a pitch of
12.96 um with VSS 6.48 um from VDD, both multiples of 2.16 um, where rows and M4 tracks meet. The first
strap takes the track nearest the middle of a row (6.348 um, 3 nm above it), so each strap edge stays
0.12 um from a rail centre, as before, and clear of the rail vias. The power grid stage checks after ``pdngen`` that every M4 strap centre
lies on a track and stops otherwise. It failed its first run, which put all 43 straps 12 nm low
because ``-offset`` gives the strap centre, not its edge. Now all 43 are on tracks and
``check_power_grid`` finds both nets connected.

Every stage from the floorplan was run again (the floorplan came out the same). The floorplan
check passes all 22 items. The global route needed 31 extra iterations, against 11 before, and ended
with no overflow (M3 42%, M2 37%, M4 28% used, 287 mm of wire). Two rounds of repair brought
timing within the detailed route's gate:

=====================  ==============  ==============  ==============
figure                 before repair   first round     second round
=====================  ==============  ==============  ==============
setup WNS, SS          -105.2 ps       -14.0 ps        +11.9 ps
hold WNS, SS           -30.1 ps        +22.4 ps        +26.2 ps
hold WNS, FF           -53.5 ps        +3.8 ps         +10.0 ps
hold buffers           7.5%            8.0%            8.2%
=====================  ==============  ==============  ==============

The cell area is 4,396 um2, and 5.6% of the cells are SLVT.

The detailed route reached half of its first iteration in 10 minutes with 4,381 markers. The earlier
run took 38 minutes for the whole iteration and ended it with 17,858. All 1,648 marker cost warnings
of that half ("marker bloat 4x width but could not find two grids") are on M4 at bank 2's pin column
(x = 121.04 to 121.06 um), on its read data and the hold buffers that drive it. The iteration had not
ended when this record was written. Its marker count and the later iterations are still to be judged.

SRAM pins on M4 tracks
----------------------

The run above was ended by the machine with no result. Its markers were read again from the saved
global route: bank 2's first read data pin, rd_out[0], spans y = 15.708 to 15.732 um, so its centre
(15.720 um) lies 12 nm off the M4 tracks at 0.012 + 0.048k um (15.708 and 15.756). Every signal pin of
every bank has the same phase, since the SRAM's pins stand on a 0.288 um pitch from 0.060 um above its
origin and the banks stood at y = 15.66 um (58 rows). A wire on the track into such a pin overlaps
the macro's M4 obstruction beside it by half a wire width, which is the short that the markers at
x = 121.04 um name (net against ``u_table.bank[2].u_sram.u_ram/OBS``, 12 nm tall).

The floorplan now puts the banks at the nearest whole row that also puts every M4 pin centre on a
track: a multiple of 2.16 um less the pin phase, here y = 15.12 um, two rows below the centred place.
The floorplan check has a new item, "sram pin rows", for the SRAMs of both levels; the bad slice of
the floorplan check's test case, with one bank moved by a row, fails it (267 of 267 pins off). The
top's band SRAMs had the same phase at y = 0.54 um and now stand at 0.576 um.

Every stage from the floorplan was run again with the banks at y = 15.12 um (``make slice-grt
slice-check``, 6 threads, from commit ab93a31). The floorplan check passes all 23 items, "sram pin
rows" among them. The global route ended with no overflow (M3 42%, M2 37%, M4 29%, M5 12% used,
289 mm of wire, one round of extra iterations), and two rounds of repair brought timing within the
detailed route's gate:

=====================  ==============  ==============  ==============
figure                 before repair   first round     second round
=====================  ==============  ==============  ==============
setup WNS, SS          -166.4 ps       -73.0 ps        +11.3 ps
hold WNS, SS           -37.8 ps        +17.7 ps        +19.2 ps
hold WNS, FF           -55.8 ps        -6.9 ps         +4.4 ps
hold buffers           6.9%            7.5%            7.8%
=====================  ==============  ==============  ==============

The cell area is 4,382 um2 in 27,247 cells, 5.7% of them SLVT. The stage took 110 minutes, against
23 before; its log gives no time per step, and the cause was not looked into.

The detailed route of this database (``make slice-final slice-final-image slice-final-views``, 6
threads) showed no "marker bloat" warning at the pin columns. Its violations after each iteration:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          13,204      42
1          2,585       62
2          1,889       47
3          516         29
=========  ==========  =======

The iterations after those left 255, 161, 91, 28, 23, 23, 8, 7 and 7 violations (iterations 4 to
12, 2 to 12 minutes each); the last seven are metal spacing on M3 (4) and M4 (1) and shorts on M4
(2). That route was stopped in its fourteenth iteration, with no routed database written.

After the first iteration they lay mostly on M2 and M3 (eolKeepOut 2,724 on M2, Metal Spacing 1,177
on M3, Short 1,226 on M2), with M4 at 1,974 of the 13,204.

Routed slice
------------

The detailed route was run again from the same global route (commit 3ab4c60, ``make slice-final
slice-final-image slice-final-views``, 11 threads), now ending after iteration 20 instead of the
router's 64, since the violations stood at a handful from iteration 11 and a stubborn-tile iteration
can take half an hour. The first thirteen
iterations left exactly the same counts as before, in 3 hours 11 minutes against 4 hours 40 minutes on
6 threads:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          13,204      23
1          2,585       33
2          1,889       31
3          516         26
4 to 12    255 to 7    1 to 16
13         6           29
14 to 20   2 or 3      under 1
=========  ==========  =======

Two shorts on M4 remain, at bank 1's ``read_data[29]`` pin, one with the VSS strap and one with the
SRAM's own obstruction:

.. code-block:: text

   violation type: Short
        srcs: net:u_table.bank\[1\].u_sram.read_data\[29\] net:VSS
        bbox = (87.6680, 22.8000) - (87.7790, 22.8240) on Layer M4

The antenna check found no violation. The finish stage (fill, final files, extraction at SS, TT and
FF, GDS) then read, with the extracted parasitics:

=====================  ==============
figure                 routed
=====================  ==============
setup WNS, SS          +26.6 ps
hold WNS, SS           +20.2 ps
setup WNS, FF          +351.4 ps
hold WNS, FF           +3.0 ps
hold buffers           7.79%
SLVT share             5.7%
=====================  ==============

The GDS carries 327,406 signal vias. The views for the top (abstract and Liberty at SS, TT and FF,
each in a run with one corner loaded) were written from this database. The two shorts are open; they
need an ECO on the routed database, which has not been written. The layout picture is
runs/lce_slice_final.png.

Rebuilt on a new machine
------------------------

The machine was replaced, and the slice was built again from the committed files (commit c3820f2,
``make slice-grt`` and then ``make slice-final slice-final-image slice-final-views``, 10 threads up to
the detailed route and 8 after it). Every figure came out the same: the global route and its two
rounds of repair read +11.3 ps of setup at SS and +4.4 ps of hold at FF with 27,247 cells and 7.79%
hold buffers, in 65 minutes against 110 on 6 threads; the detailed route counted 13,204 violations
after its first iteration and ended after iteration 20 with the same two shorts at bank 1's
``read_data[29]``, in 2 hours 20 minutes; and the finish stage read +26.6 ps setup and +20.2 ps hold at
SS, +3.0 ps hold at FF.

ECO on the routed database, first attempt
-----------------------------------------

A stage for the slice's remaining misses was written (``flow/slice_eco.tcl``, ``make slice-eco``) and
run on this routed database. Its edits worked, but its detailed route in a new session did not, and
the finish stage went on reading the detailed route's database.

- Clock slew: the 57 register clock pins over 60 ps (worst 173.4 ps with the extracted parasitics)
  are all u_cfg registers on five leaf nets whose driver the tree builder had placed on the far side
  of bank 0 or bank 2, so that the net runs around the SRAM's end. The stage gives each group of them
  a BUFx4 at the group's centre: six buffers for 16, 11, 7, 13, 1 and 9 registers.
- Max slew: 51 pins over 0.32 ns at SS (worst 359.7 ps on u_cfg's staging registers). repair_design
  on the extracted parasitics, with a margin of 10%, repaired 43 nets with 20 buffers.
- The new clock buffers delay those registers' clocks, and hold then read -15.9 ps at TT and
  -22.8 ps at FF; repair_timing -hold added 55 buffers and left +13.0 ps at TT and +5.9 ps at FF, with
  setup unchanged (+16.7 ps at SS).
- The two shorts: every net that a marker of the route's report names, and every net whose guides
  pass within 1.5 um of the marker, is routed again (60 nets), with M5 blocked along each SRAM's pin
  edge while the stage routes. In all, 206 nets lost their wires.

insert_buffer legalizes each buffer at once and stopped with a floating point exception
(``Opendp::pointOffMacro``) in a session whose detailed placement grid was not built; a detailed
placement with every cell LOCKED builds the grid and moves nothing. The detailed route then failed
twice. With only the 206 nets' guides kept, it reported 4,246 untouched nets as open ("pin not
visited") in its first iteration and stopped with a segmentation fault. With every net's guides kept,
it counted 501,508 violations at 30% of its first iteration and was stopped. The cause was not
known then, so the fixes were tried in the stages before the detailed route instead (next section).
It was found later in the stage's own extraction, not in the M5 strips (see the last section).

Fixes moved ahead of the detailed route (a trial, not kept)
-----------------------------------------------------------

The same fixes were then tried in the stages before the detailed route, on the recorded placement and
scan stitch, 7 threads. After the tree and its SRAM buffers, every group of registers that an SRAM
separates from its leaf clock driver got a BUFx4 at its centre; the tree stage placed the same six
buffers for the same 57 registers (16, 11, 7, 13, 1 and 9 on u_cfg's access, select and SRAM clocks)
and read +35.2 ps of setup at SS and +2.5 ps of hold at FF after its repair, with 26,449 cells and
6.88% hold buffers (+37.9 ps, +2.5 ps and 26,462 without them). The global route's repair aimed a tenth
inside the slew and capacitance limits, and the first trial also blocked M5 over the first 0.5 um of
each SRAM's pin edge.

Both runs of the global route stage stopped with GRT-0232 ("Routing congestion too high") in the
incremental route that ends the first round of repair, after 50 extra iterations and about 70
minutes. The full route before repair is the recorded one to within 0.05% of its demand (408,801
against 408,613 tracks, no overflow), and the M5 strips changed neither the router's resources nor
its blockage count, so the global router did not see them. What differs is the repair: 187 buffers in
102 nets for slew against 126 in 68, and 420 hold buffers against 433. The stage stops before it
writes its congestion report, so where the incremental route overflowed was not read. The trial was
not kept.

ECO in the build
----------------

The first attempt's detailed route failed because the stage extracted parasitics in its own session
before routing. ``extract_parasitics`` rewrites the wires that it reads: it merges each net's paths
and drops the router's patches. Writing the routed database as DEF before and after extraction shows
this. The count of ``NEW`` wire statements fell from 659,575 to 86,212. The detailed router then reads
those merged paths wrongly. A route of the edited database (without the M5 strips) again counted
506,967 violations at 30% of its first iteration, reported thousands of untouched nets as open ("pin
not visited"), printed zero-length segments from its connectivity check and stopped with a
segmentation fault after that iteration:

.. code-block:: text

   Error2: bp.y() >= ep.y()( 10881 49563 ) ( 10881 49563 )
   Error: _00002_ 6 pin not visited #guides = 65
   Error: checkConnectivity break, net cfg_addr[1]

The extraction now runs in a session of its own (``flow/slice_route_extract.tcl``), which writes
``route.spef`` and no database. The ECO (``flow/slice_eco.tcl``) reads that file for each corner with
``read_spef -corner`` and does not extract. It then runs ``remove_fillers`` and
``global_route -start_incremental``, makes the same edits as before and legalizes only the new and
resized cells. After that it destroys the wires of every net whose pins changed or moved, and of the
signal net that the route's markers name, then ends the incremental global route and runs
``detailed_route``. The M5 strips are gone. ``make slice-eco`` runs both sessions, and the finish
stage now reads ``eco.odb``, so ``make slice-final`` includes the ECO.

With the extraction moved out, the first iteration ended with 2,876 violations. The third iteration
stopped at a pin of an untouched net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_class_map.word\[24\].classes\[30\]$_DFF_P_/SI does not have access point

That net (``_03004_``) now loses its wires with the changed nets, 148 in all. The stage also destroys
the wires of any net at which a later DRT-1231 stops the router, and routes again. That retry was not
needed, so it has not been exercised. The route then ran to its 20-iteration limit on 6 threads, in
2 hours 6 minutes. Its iterations left 2,876, 1,737, 1,687, 98, 39, 39 and 3 violations, and after
that 2 or 3. Iteration 6 alone took 47 minutes. The two that remain are the same two M4 shorts at bank 1's
``read_data[29]`` pin as before. Routing that net again from a new global route gave the same
geometry, so this ECO does not fix the shorts. ``check_antennas`` found no violation.

================================  ==================  ===========================================
figure                            routed slice        after the ECO's edits (route estimates)
================================  ==================  ===========================================
router violations                 2                   2 (ECO route)
clock pins over 60 ps at TT       57, worst 170.1 ps  not measured
max slew pins at SS               50, worst 0.360 ns  0 by repair_design (43 nets, 20 buffers)
setup WNS, SS                     +26.6 ps            +16.7 ps
hold WNS, SS                      +23.8 ps            +20.2 ps
hold WNS, FF                      +3.0 ps             +5.9 ps
hold buffers                      7.79%               7.87% (55 added)
cells                             27,247              27,328
================================  ==================  ===========================================

The left column is the signoff run on the routed slice's final database. The right column is the
ECO's own report after its edits (``reports/eco_hold_summary.rpt``). It uses the routed slice's
extraction for the old nets and no parasitics for the new ones, so it is an estimate. The finish
stage, the views and ``signoff`` have not been run on the ECO's database. Clock slew, max slew,
slack and the hold buffer share after the ECO are therefore still unchecked, and so is whether
the shorts are still the only routing and LVS miss.

Second ECO
----------

The first ECO's database went through the finish stage, the views and a complete ``signoff run``.
Clock slew passed at TT (31.3 ps at worst) and only 7 pins were left over the slew limit at SS, but
hold now failed, and port skew, slew and the short stayed open:

.. code-block:: text

   SIGNOFF FAIL lce_slice (not signed off): 23 passed; failed: slack; open: routing, lvs, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fail hold/func/FF: -0.008162 ns (at least 0), u_cfg.access_addr[9]$_DFF_P_/QN to
   u_cfg.table_row[6]$_DFF_P_/D; 7 of 12934 endpoints miss, by 0.03715 ns in all
   fail port_skew/func/SS/clk: 0.066225 ns (at most 0.04717), u_cfg.access_data[26]$_DFF_P_/CLK at
   0.3389, mean 0.2727; 16 of 5609 port registers over
   fail slew/func/SS: 7 pins over; worst u_cfg.access_data[10]$_DFF_P_/D 0.3635 ns (at most 0.32)
   fail shorts: 1 shorts: VSS to u_table.bank[1].u_sram.read_data[29] on V4 at 87.756 22.812 um

A second stage on that database (``flow/slice_eco2.tcl``, ``make slice-eco2``) takes these on and
writes ``eco2.odb``, which the finish stage now reads. Its parasitics are extracted in a session of
their own, as in the first ECO. The top's extraction script takes its database by name and serves
unchanged, so the first ECO's files and stamp stay as they are.

The 16 late port registers are all u_cfg.access_data registers behind ``clkbuf_eco_0``, one of the
first ECO's buffers across the SRAMs. The tree of ``u_cfg.access_clk`` stands west of bank 0, and its
leaf ``clkbuf_2_3__f_u_cfg.access_clk`` drove nothing but about 100 um of wire round the SRAM's north
end to that BUFx4 in the channel. A wire cannot cross the SRAM from west to east, since M4 is blocked
over it and M5 runs north and south. Those registers therefore had one buffer level more than the
rest of the tree, with 104 ps of slew at the BUFx4's input (30.5 ps of wire and 53.8 ps of buffer at
SS). The stage hangs ``clkbuf_eco_0`` and ``clkbuf_eco_1`` (the other access_data group, 315 ps) from
their leaves' input, the root net of ``u_cfg.access_clk``, as BUFx12 like the leaves, and removes the
leaf that is left without load. The long wire then hangs on the root buffer.

Judging that edit before a detailed route took two tries. With the extraction read, a net whose pins
change keeps its old extracted network, and the estimate that ``est::estimate_parasitic_net`` gave
the root net did not reach the timing, which saw no wire on it at all. On that, the clock of the
re-hung registers came 95 ps early, and hold repair asked for 1,404 buffers (hold buffers at 9.96% of
the cell area). A placement estimate draws the net straight across the SRAM (14.9 fF of wire), the
global route round its end (31.9 fF), and ``read_spef`` replaces every net's parasitics, so a second
file cannot add to the first. The stage therefore routes its changed nets globally, writes the global
route's estimate for them (``estimate_parasitics -global_routing -spef_file``) and merges them into a
copy of the extraction, in its units. On those parasitics the re-hung registers arrive 23.4 ps after
the mean at SS (296.0 against 272.6 ps), 21.0 ps at TT and 20.5 ps at FF, against 47.2 ps allowed.

All seven slew pins lie in the channel east of bank 0, at the end of a net whose driver stands west
of it. For example, ``place2805`` (BUFx6f, x = 27 um) drives 24 class map registers nearby and
u_cfg.access_data[10] at x = 79 um through 36 fF of wire. ``repair_design`` judges a net by its
driver's slew and left them, in the first ECO and again here, where it repaired 22 other nets within
its 10% margin with one buffer. The stage reads its slew report back and gives each pin still over
the limit a BUFx4 beside its driver, which then drives the long wire alone. With the global route's
estimate for those nets no pin is over the limit.

Hold then read -3.3 ps at FF, at u_cfg.table_row[6], which the first ECO's ``clkbuf_eco_5`` clocks.
That ECO repaired hold with no parasitics on its new clock nets. Repair at SS, TT and FF with 8 ps of
margin added 17 buffers and read +8.0 ps at FF, +11.4 ps at TT and +15.6 ps at SS, with hold buffers
at 7.90% of the cell area.

Read from ``eco.odb``, the wire of bank 1's ``read_data[29]`` leaves rd_out[29] (an M4 square at
x = 87.620 to 87.644, y = 23.520 to 23.544 um) westward on M4 to x = 87.525, drops to M3 and runs
down to y = 22.812. It then turns back east on M4 to x = 87.756, 0.136 um inside the SRAM, and climbs
to M5, which it follows south over the SRAM to y = 15.036, below the macro, and on to its two loads
at x = 83.4 um. The M4 jog lies in the SRAM's M4 obstruction, which covers the whole macro, and on
its VSS stripe at y = 22.800 to 22.896 um (the LEF's stripes begin 0.048 um inside the pin edge, at
a pitch of 0.768 um). The router lands there because the foot of bank 1's pin column is full. Between
y = 15.1 and 23.9 um every M4 track west of the pins carries a read data stub, and the M3 tracks
within 0.7 um of the edge are taken by those stubs' vias and by read data of banks 2 and 3 on their
way to the logic. That leaves M5 over the SRAM, which can be reached only through M4 inside the macro.
No other wire used M5 over the first 1.3 um of bank 1. The stage puts an M5 obstruction over that
strip for the height of the macro while it routes and takes it out before writing the database, and
it routes ``read_data[29]`` again together with the 17 read data nets of bank 1 whose pins lie within
2.5 um of it, 71 nets in all.

The stage ran as ``make slice-final slice-final-views slice-final-image NUM_CORES=6`` (commit
9d499f3). The stamps of every earlier stage were checked by hand first, since ``make -n`` lists every
stage behind a content stamp, and only the second ECO and the stages after it ran. The extraction took
10 seconds, the stage 97 minutes (its detailed route 92 of them, on 6 threads), the finish stage 1.3
minutes, the three views 1.5 minutes and the picture 4 seconds. The detailed route was capped at
iteration 10 and needed all of them, although it stood at one violation from iteration 7 on:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          1,579       19
1          1,039       19
2          1,031       15
3          102         15
4          22          6
5, 6       20          2 each
7          1           12
8 to 10    1           under 2
=========  ==========  =======

Both shorts at bank 1's ``read_data[29]`` are gone. The one violation left is of the same kind at
bank 0, on the clock root net that the stage gave its wire round the SRAM's north end. That wire comes
down M5 at x = 75.612 um, one track east of bank 0's pin edge (75.604 um), and its via to M4 at
y = 95.628 um reaches 15 nm into the SRAM:

.. code-block:: text

   violation type: Short
        srcs: net:clknet_0_u_cfg.access_clk inst:u_table.bank\[0\].u_sram.u_ram
        bbox = (75.5890, 95.6160) - (75.6040, 95.6400) on Layer M4

It touches only the obstruction, not a pin or the VSS stripes, so LVS sees no short.
``check_antennas`` found no violation. The finish stage read +36.6 ps of setup and +19.9 ps of hold at
SS and +7.9 ps of hold at FF.

Sign-off
~~~~~~~~

``signoff run signoff/lce_slice.toml -j 6 --out build/signoff/lce_slice_eco2`` took 15 minutes. Slack,
clocks, electrical and LVS passed every item. The run still failed on lvs, clocks and electrical,
because their pending rows had nothing left to excuse:

.. code-block:: text

   fail pending/*: nothing fails under the pending row lce_slice:lvs: remove the row
   fail rules/Short/M4: 1 in .../routing/violations.txt: clknet_0_u_cfg.access_clk and
   inst:u_table.bank[0].u_sram.u_ram at 75.596 95.628 um
   SIGNOFF FAIL lce_slice (not signed off): 24 passed; failed: lvs, clocks, electrical; open:
   routing; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Those three rows were removed and the routing row rewritten, and the run was repeated
(``--out build/signoff/lce_slice_eco2_pending``, 16 minutes). Routing is the one open item:

.. code-block:: text

   SIGNOFF OPEN lce_slice (not signed off): 27 passed; open: routing; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

=================================  ===============================  ===============================
figure (sign-off)                  first ECO                        second ECO
=================================  ===============================  ===============================
setup, func, SS                    +25.1 ps                         +36.6 ps
hold, func, FF (worst of all)      -8.2 ps, 7 endpoints             +8.1 ps
hold, func, SS and TT              +5.7 ps, +1.2 ps                 +22.8 ps, +14.5 ps
port skew, func, SS                66.2 ps, 16 registers over       26.6 ps, none over
port skew, func, TT and FF         53.6 ps, 46.4 ps                 21.3 ps, 21.5 ps
clock slew, TT                     31.3 ps                          26.8 ps
max slew pins, SS / TT / FF        7 / 1 / 1                        0 / 0 / 0 (worst 0.314 ns)
router violations                  2 shorts (bank 1, VSS)           1 short (bank 0 obstruction)
LVS shorts                         1                                0
cells, cell area                   27,328, 4,389.2 um2              27,352, 4,391.4 um2
hold buffers (ECO report)          7.87%                            7.90%
=================================  ===============================  ===============================

The power (31.7 mW at SS) and static IR figures (0.31%) are estimates, since the SRAMs have typical
views only, and so are the timing figures of paths that touch the SRAMs.

What failed or went unchecked: the first form of the stage judged the clock edit on a root net
without parasitics and wanted 1,404 hold buffers, and it was not run past its hold repair. The M5
blockage was tried only at bank 1 and only in this one route, so whether it alone or the 17 rerouted
neighbours cleared the short is not known. The new short at bank 0 needs the same treatment, an M5
blockage along bank 0's pin column while the route runs, which has not been tried, nor has a check
that no other wire uses M5 there. The global route's estimate of the re-hung clock (23.4 ps after the
mean at SS) came out close to sign-off, where no port register is over, but it was not compared
register by register. The layout picture runs/lce_slice_final.png is now this database's.

Third ECO
---------

A third stage on the second ECO's database (``flow/slice_eco3.tcl``, ``make slice-eco3``) takes the
one short at bank 0. It puts an M5 blockage over bank 0's pin column, from 1.3 um inside the SRAM's
pin edge, as at bank 1, to 36 nm outside it, which covers the first M5 track (x = 75.612 um) and leaves
the second free, over the SRAM's whole height. The stage first checks that no other net has M5 wire
inside the blockage, and none had. It then takes the wire of ``clknet_0_u_cfg.access_clk`` away, gives
the net new guides by an incremental global route, routes it again and takes the blockage out. No cell
moves or changes.

.. code-block:: text

   M5 blockage at 74304 15120 75640 99120 (dbu)
   the clock net's M5 before: ... {75696 99168 75720 99288} {75600 95616 75624 99288}
   the clock net's M5 after: ... {75552 99216 75576 101304} {77760 91344 77784 93096} {77760 95424 77784 96792}
   route violations after the third ECO: 0

The wire down the first track to y = 95.6 um is gone. The net now reaches that part of its tree on M5
at x = 77.5 to 77.8 um, about 2 um east of the pin edge, and its one M5 wire near the edge
(x = 75.564 um) stays above the SRAM's top. The first run of the stage (commit 7364fe9, 12 threads)
routed clean in eight iterations and then stopped before writing its database, on a marker file name
that was passed in braces and so not expanded; commit b9f0d42 passes it by value, and the second run
(12 threads, 49 minutes) ended as follows:

=========  ==========
iteration  violations
=========  ==========
0          909
1          840
2          844
3          87
4, 5       24
6          0
=========  ==========

The first iterations' violations were mostly M1 and M2 metal spacings (294 and 538 of 909 in
iteration 0 of the first run), as in the second ECO's first iterations; where they lay was not read.
``check_antennas`` found no violation. The finish stage then read +35.7 ps of setup and +19.7 ps of
hold at SS and +7.3 ps of hold at FF (+36.6, +19.9 and +7.9 ps after the second ECO), with 7.9% hold
buffers. The abstract is unchanged; the timing views moved by up to 5.1 ps at SS, on the arcs of
u_cfg's clock.

The slice's ``signoff run`` on this database (``-j 3 --record``, about 16 minutes, RTL of commit
ae15fa3) ended SIGNOFF FAIL with 26 checks passed and one failed, gatesim: the slice select assertion
of lce_ctrl, which the slice's gate-level run from random starts reached at time 0, before any reset.
Routing (six of six), drc and ir passed. Commit 59d884f makes the assertion wait for the control
reset. The machine was replaced before that run was repeated, and the database is not kept; the slice
is being built again with the rebudgeted port constraints of the next section.

Rebuilt with rebudgeted output holds
------------------------------------

The machine was replaced with every database lost, and the slice was built again from synthesis
(commit 0242f3c, ``make THREADS=8 slice-final slice-final-image slice-final-views``) with the output
hold budgets derived from run 18's flat timing (runs/targets.rst): every output but ``result_valid``
and ``scan_out`` holds until 70 ps after the mean clock arrival, ``result_valid`` 25 ps. The
synthesis netlist is the one of the earlier builds (MD5 25f1054c...), and the scan swap and stitch
gave the same 6,051 scan flops in two chains.

=====================================  =========  =========  =========  =========  ===========  =========
stage                                  setup SS   hold SS    hold FF    cells      area         hold buf.
=====================================  =========  =========  =========  =========  ===========  =========
clock tree and repair                  +37.9 ps   +15.3 ps   +2.5 ps    27,279     4,352 um2    8.18%
global route, before repair            -136.1 ps  -24.9 ps   -47.0 ps   27,279     4,352 um2    8.18%
first repair round                     -64.0 ps   +17.8 ps   -26.7 ps   27,800     4,410 um2    8.76%
second repair round                    +19.3 ps   +18.9 ps   +9.9 ps    27,971     4,425 um2    8.98%
=====================================  =========  =========  =========  =========  ===========  =========

With the new budgets the hold buffers' share after the clock tree stage rose from 6.9% to 8.18%, and
after the global route's repair from 7.79% to 8.98%, against the 10% target.

The first global route stage, at the layer adjustment of 0.20 that the earlier builds used, routed
without overflow (31.3% of the tracks used, 292,782 um) and read -229.6 ps of setup at SS before
repair. After the first repair round, which put in 441 hold buffers, its incremental route worked for
90 minutes on one thread and then stopped:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:20 usage:21 overflow:1
   	bbox = (84.9300, 15.3900) - (85.5000, 15.9600) on Layer -
   violation type: Vertical congestion
   	comment: capacity:16 usage:17 overflow:1
   	bbox = (84.3600, 15.3900) - (84.9300, 15.9600) on Layer -
   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 16%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Both gcells lie at the south mouth of the channel between banks 0 and 1, where the four banks' read
data leave the SRAM columns; the nets listed there are those read data. Commit 992d0ea sets the
adjustment to 0.16, as the router advised. The stage then took 2 minutes, where the earlier builds'
took 65 to 110 minutes; so the earlier builds' long stage was most likely the incremental route working
near overflow, though their logs give no time per step. The global route used 28.8% of the tracks
(286,154 um) without overflow. The detailed route started from it.

Its detailed route (8 threads, 3 hours 8 minutes) ended **without a violation** after iteration 18,
where every earlier build of the slice had left two shorts at an SRAM's pin edge, and
``check_antennas`` found none:

=========  ===========================================================
iteration  violations
=========  ===========================================================
0 to 4     13,459, 2,872, 2,291, 476, 333
5 to 9     249, 206, 197, 164, 86
10 to 14   29, 23, 17, 11, 11
15 to 18   11, 2, 3, 0
=========  ===========================================================

The layout picture runs/lce_slice_route.png is this database's. The ECO stage that follows it (clock
buffers, slew and hold repair on extracted parasitics) was started and then stopped, since it could
not end within this session. The second and third ECO stages were written for the earlier route's
shorts at bank 1's read data and bank 0's clock root net, which this route does not have.

ECO stages on the clean route
-----------------------------

The first ECO stage (8 threads, commit 3c2b426) read the routed slice's extraction: +18.0 ps of setup
at SS, +4.4 ps of hold at FF and 66 pins over the 0.32 ns slew limit, worst 0.398 ns at ``_27597_/A``.
It found registers of u_cfg's gated clocks across an SRAM from their leaf buffer on six leaf nets and
gave each group a buffer (``clkbuf_eco_0`` to ``clkbuf_eco_5``); ``repair_design`` added 25 buffers,
and hold repair 28 more, for +5.6 ps of hold at FF and +18.0 ps of setup at SS on the ECO's own
estimates. It removed the wires of 113 nets and routed them again. The route stopped in its third
iteration with DRT-1231 at ``u_class_map.word[0].classes[1]$_DFF_P_/SE``, a pin of an untouched net,
after 3,120 and 1,778 violations. The stage then removed that net's wires and routed again, as written,
but the second route started from the stopped route's wires:

=========  =============================================================
iteration  violations
=========  =============================================================
0 to 3     4,898, 3,550, 3,515, 2,004
4 to 6     1,851, 1,833, 1,796 (610 M1 and 1,116 M2 metal spacing)
=========  =============================================================

Its M1 spacing markers were 1,214 in its first iterations against 607 in both iterations of the first
try, and by its sixth iteration the iterations used about one and a half of the eight threads, so the
markers lay in few places. It was stopped there, with no marker file written, since the route
writes its markers only at its end; where they lay was not read. Commit 02968df routes that net with
the changed nets from the start and writes the markers after each iteration. The second and third ECO
stages now act on any layout: the second re-hangs every ``clkbuf_eco`` buffer one level higher and
blocks M5 only at SRAM read data pins that the first ECO's route left at a marker, and the third passes
its database on when the second's route left no marker. Neither has been run in that form.

Sign-off of the route without its ECO stages
--------------------------------------------

``make SLICE_FINISH_FROM=route slice-final slice-final-image slice-final-views`` (commit 02968df)
finishes the detailed route's database as it stands, without the ECO stages: +18.0 ps of setup at SS
and +4.4 ps of hold at FF, 27,971 cells, 4,425.39 um2, 8.98% hold buffers, clock arrival at the 6,051
registers 243.8 to 329.6 ps at SS (mean 271.1 ps). Its abstract and its three timing views are byte
for byte the views written from ``route.odb`` before the finish, which the top's run 22 reads.

``signoff run signoff/lce_slice.toml -j 6 --record`` on it (11 minutes):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 209 s
         fail slew/func/SS: 59 pins over; worst _27597_/A 0.3975 ns (at most 0.32), _26880_/A 0.3974 ns (at most 0.32)
         fail slew/func/TT: 31 pins over; worst _27597_/A 0.3734 ns (at most 0.32), _26880_/A 0.3733 ns (at most 0.32)
         fail slew/func/FF: 44 pins over; worst _27597_/A 0.3702 ns (at most 0.32), _26880_/A 0.3701 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 342 s
         fail slew/func/TT: 171.06 ps (at most 60), u_cfg.sram_class$_DFF_P_/CLK; 57 of 6051 pins over
   FAIL  routing      6 of 7 items passed, 469 s
         fail pending/*: nothing fails under the pending row lce_slice:routing: remove the row
   figures: ... cell_area_um2=4425.4 wire_length_um=2.41e+05 power_mw=31.724 period_ns=0.9434
   setup_slack_ns=0.018038 hold_slack_ns=0.004404 timed_endpoints=32659 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL lce_slice (not signed off): 24 passed; failed: routing, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The same slews show in shift mode. Routing and LVS pass on this build of the slice: the route has no
short, and the only failing routing item is the pending row that had held the old shorts open. Slack
(+18.0 ps setup, +4.4 ps hold, 32,659 endpoints), drc, ir, gatesim, power (31.7 mW, an estimate on
typical-only SRAM views) and the rest pass. The routing row is removed and the two misses stand as
lce_slice:clocks and lce_slice:electrical in signoff/pending; ``signoff run --only
routing,clocks,electrical`` with its own output folder then read routing PASS and clocks and
electrical OPEN under those rows. Both misses are what the first ECO stage is written to repair.
