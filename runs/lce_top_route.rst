Top: first routing trials
=========================

The top's routing stages (``flow/top_route.tcl``, ``flow/top_detail_route.tcl``, ``flow/top_finish.tcl``)
were tried on the balanced tree of the placed slice's views, in scratch sessions outside make, before
the repair after the tree. They stopped at the two faults below.

Pin access
----------

The detailed router's pin access stopped on the slices:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/cfg_addr[0] (lce_slice).
   [ERROR DRT-0073] No access point for u_slice1/cfg_addr[0] (lce_slice).

The slices stood at y = 122.58 um, which is not a multiple of the M4 pitch (0.048 um), so every slice
pin lay 36 nm off the top's M4 tracks. Most still found an off-track access, but not this one. The
three band SRAMs also had every pin off the tracks (``DRT-0419`` on all 1,000 reported), the fault that
stopped the slice's detailed route. The floorplan now puts each slice's y on the M4 pitch and moves
each SRAM west by up to one M5 pitch until its pin column lies between two M5 tracks (12 nm clear for
all three). Pin access then completed on all 5,274 pins.

Congestion
----------

Global routing with the placement's layer adjustment of 0.25 did not converge. After five of the
extra iterations it left 4,881 overflows, mostly horizontal on M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1109034        157234           14.18%             5 /  1 / 2958
   M7             1761670        252575           14.34%             1 /  6 / 938
   Total          5243193       1314291           25.07%            13 / 15 / 4881
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk

The congestion report puts 2,029 of the overflows over slice 3 and 633 in the north strip, in a patch
from x = 160 to 200 um and y = 300 to 360 um. Of the nets named there, 2,146 are
``lanes[*].u_spine_stage.slice_result_bound[*]``, and the next are ``job_bound``, ``slice_cfg_rdata``
and ``slice_feed_data``. The placer had put 599 of the north slices' spine stage flops in the north
strip and about 230 of the south slices' in the band, far from the slices' pins, so each result bus ran
across slice 3 on M6. Lowering the adjustment on M6 and M7 to 0.05 still left overflow after 14 extra
iterations.

Two fixes were tried for the next run. A placement region (``dbRegion``, inclusive) for each stage in its
half of the spine made the placer diverge at once:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    -0.937 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Setting each stage's cells out in its half of the spine after the scan swap, level with the slice pin
that each connects to, and fixing them for global placement placed, but setup at SS (scan_en free)
fell from -49 ps to -186 ps, because the cells stacked in 4 um columns above their targets and the
paths from the stages to lce_ctrl's read data and the result arbiter grew. The tree then needed the
legalizer's wide reach in the full spine. Each stage's ungated registers came within 4 ps of each
other (see the clock tree record). Its global route ended after 39 minutes and six rounds of extra iterations, each after the router
dropped the double-spacing rule of another H-tree net (``GRT-0273`` for clk_root, clk_trunk,
clk_row_south and two more), far worse than before:

.. code-block:: text

   M6             1109034        413553           37.29%             9 /  2 / 49382
   M7             1761670        557983           31.67%             3 / 16 / 26337
   Total          5243370       2148198           40.97%            31 / 50 / 121332

The wire demand rose from 1.31 to 2.15 million because every bus of the stages now runs from a
stacked column to logic that the placer had kept where it was, so the change was taken out of the
flow again.

==================================================  ==============  ====================
run                                                 setup at place  global route
==================================================  ==============  ====================
stages where the placer put them, adjustment 0.25   -38 ps          4,881 overflows
same, adjustment 0.05 on M6 and M7                  -38 ps          overflow after 14
stages set out in the spine, adjustment 0.25        -186 ps         121,332 overflows
==================================================  ==============  ====================

The setup figures are at SS with ideal clocks, the first two with scan_en at 0 and the last with it free.

Open
----

The top has no routed database. The result buses between the slices and their spine stages, about
700 bits a row, need room beside the slices' pins. Either the spine is widened from 12 um so that the
stages fit beside their pins at a moderate density, or the stage cells are spread over the full height
of the slice edge and the buses are planned on M6 over the slices. Neither was tried. The repair after
the tree, detailed routing, fill, GDS and the sign-off run were not reached, and the finished slice's
views and GDS did not exist during these runs.

Loads of the spine
------------------

The top was run again from its floorplan three times (``make top-place top-check top-image top-grt``,
6 threads), each run adding the fixes that the one before called for. All three read the slice's views
from build/lce_slice/views/, written from the slice's global route, so their timing figures are
estimates on placement parasitics and the SRAMs' typical-only views.

**Run 1, north strip (commit ab93a31).** A cell census of the last placement put 7,795 cells
(1,159 um2) in the north strip, spread evenly over its whole 316 um width, among them the record FIFO
(960 flops) and cells of the south slices' spine stages and of the extractor. Every wire between the
spine and that strip runs horizontally, and over a slice only M6 is free for it. The strip now keeps
rows only in an 80 um window centred on the spine, and is 20 um tall instead of 10 so that the window
holds the record output. Placed setup at SS fell to -141.4 ps (TNS -1,048 ps): 24 of the 25 failing
endpoints were the crossbar's ``beat_data`` registers, of which the placer had put 52 in the north
strip, because both register stages of the record output (``low_word`` and ``high_word``, 134 flops
each) stood beside the FIFO at the north edge and drew the crossbar's output after them.

**Run 2, record pipeline (commit 3feeca0).** The two stages stand as columns down the middle of the
spine, one register a row, FIRM through global placement: the low stage (with the credit count and the
credit return's last register) from the foot, the high stage centred on the row channel. Placed setup
at SS came to -9.4 ps (TNS -9.4 ps). The H-tree then balanced its branch means to 471 to 506 ps, but
the extractor's job clock gate (``u_extract.u_field_range.job_clk``, 215 registers) drove sinks from
y = 40 to 370 um, 25 of them in the north strip, and its leaf tree gave them 550 to 1,000 ps. The
registers that pulled them up were the result arbiter's ``job_bound``, about a hundred of which the
placer had set up the spine and in the north strip, between the four stages that feed them. The repair
after the tree then stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 12734 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

**Run 3, result arbiter (commit 523cb1c).** The arbiter's 235 registers stand in a block at the foot
of the spine, in columns 2.7 um apart, FIRM through global placement. Placed setup at SS was -90.9 ps
(TNS -904.5 ps), from the arbiter's ``result_ready[2]`` through its selection to ``job_bound``, with
its 176 loads. The tree's groups came to:

==============================  ===========  ============  ============
group (SS, placement estimate)  mean         min           max
==============================  ===========  ============  ============
band, ungated and gated         475, 476 ps  460 ps        538 ps
north strip                     480 ps       466 ps        492 ps
spine stages 0, 1, 3            479-493 ps   458 ps        594 ps
spine stage 2                   531 ps       451 ps        703 ps
AXI domain (clk_axi)            469 ps       465 ps        472 ps
slice taps                      165 ps       161.6 ps      168.3 ps
==============================  ===========  ============  ============

The four taps lie 6.8 ps apart.

The repair after the tree completed, with 8.8% hold buffers, but left setup at -327.5 ps (SS) and hold
at -515.5 ps (FF), both in the AXI domain's crossings. The clock path to ``u_ctrl.slice_select[0]``
showed why: hold repair had put twelve BUFx2 cells (hold10518 to hold19883, 366 ps) between the
divider register's QN and the test clock mux, so clk_axi arrived at 948 ps against 438 ps for clk. The
divider takes the clock early (233 ps), so its data loads (its own next state and the AXI edge
registers) miss hold, and repair fixed them on the net they share with the divided clock. The nets of
that path are now kept from repair (``set_dont_touch``, flow/top_corners.tcl).

The rest of the hold misses at FF (-150 to -188 ps) are in spine stage 2, between its own registers
and from the feeders. Its tree reaches registers that the placer put in the north strip: the census
of this run puts 235 and 219 of the north stages' registers above the slices and about 240 of each
south stage's in the band, outside the spine.

**Run 4, the divided clock (commit 96f55ad).** The repair after the tree ran again on run 3's tree
(``make top-grt``) with the divided clock's nets kept from repair and hold between clk and clk_axi
left out of the two-corner repair (flow/top_corners.tcl). The clock path to the AXI registers then
had no hold buffer, and clk_axi reached them at 516 ps against 501 ps for clk at SS. After repair:

=======================  ==============  ==============
figure                   run 3           run 4
=======================  ==============  ==============
setup WNS, SS            -327.5 ps       -221.7 ps
setup TNS, SS            -17,084 ps      -463 ps
hold WNS, SS             -299.7 ps       -151.5 ps
hold WNS, FF             -515.5 ps       -188.0 ps
hold buffers             8.84%           8.8%
=======================  ==============  ==============

The worst setup path is the scan hop from the lockup latch ``scan_lockup_9_0`` into the divider's SI,
which the functional timing checks since the scan flop's SI setup arc has no condition on SE: the
latch gives it half a cycle, and the divider is clocked 250 ps early. The worst hold paths at FF were
spine stage 2's, whose leaf tree ran from x = 1.5 um in the band to the north strip: the stage's
configuration address copies, its reset and its credit registers had been placed beside the control
slave at the band's west edge. The global route of this run was stopped after 23 of its 50 extra
iterations (an hour) with the overflow still unreported.

**Trial on run 3's placement (commit 0d02eec).** A spine stage's register now joins its slice's tap
tree only when it stands beside that slice (within 45 um of the spine's centre and 20 um of the
slice's rows); the others join the band or the north branch by height. The scan hop into the divider
takes no lockup latch. The stitch, tree and repair stages were run by hand in a scratch folder on run
3's placement, not through make. The tree's groups:

==============================  ===========  ============  ============
group (SS, placement estimate)  mean         min           max
==============================  ===========  ============  ============
band, ungated and gated         477, 476 ps  461 ps        539 ps
north strip                     480 ps       466 ps        492 ps
spine stages, ungated           476-483 ps   469 ps        490 ps
spine stages, gated             469-485 ps   459 ps        528 ps
AXI domain (clk_axi)            469 ps       465 ps        472 ps
divider register                220 ps       220 ps        220 ps
==============================  ===========  ============  ============

The four taps lie 6.8 ps apart. Chain 9 has five lockup latches. The repair after the tree then
stopped on the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 7587 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -289.869 | -64060.836 | u_ctrl.access_strobe[3]$_DFFE_PP_/D
    final |       0 |   12306 |            0 |    +1.0% | -109.538 | -5299.178 | u_ctrl.access_address[10]$_DFFE_PP_/D
   [ERROR RSZ-0060] Max buffer count reached.

A census of the tree's hold misses at FF before repair (4,349 endpoints in the first 20,000 paths)
gave 3,233 scan inputs, most between neighbouring flops of one branch (1,100 in the dealer, 619 in
the extractor, 387 in the page pool), 885 functional inputs (the divider's data loads among the worst,
-205 ps), and 98 paths of the AXI ports (input to register down to -286 ps at FF, and register to
output). Each miss takes BUFx2 cells of about 28 ps, since the platform bars its delay cells.

**Congestion probe of run 4 (commit 4c75dd7).** flow/top_route_probe.tcl ran on run 4's repaired tree
(a copy of its cts.odb, 6 threads, 7.5 minutes): five extra iterations left 6,451 overflows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              644851        185488           28.76%             6 /  1 / 551
   M3              857124        357707           41.73%             1 /  7 / 670
   M4              649920        159955           24.61%             8 /  1 / 534
   M5              694727        161037           23.18%             1 /  5 / 517
   M6             1176245        116438            9.90%             4 /  1 / 2573
   M7             1829727        212837           11.63%             1 /  5 / 1606
   Total          5852594       1193462           20.39%            21 / 20 / 6451

The congestion report's 3,793 entries were summed in 40 um squares. The overflow is no longer over
slice 3 and the north strip: it sits at the foot of the spine, 2,684 in x = 120 to 160 um, y = 120
to 160 um, 960 in the square above, and 1,509 in the two squares east of the spine's foot, 1,457 of
them in gcells of no capacity, where the notch obstructs every layer and the router still put wires. The nets named most are the south
stages' ``slice_result_bound`` (2,442 entries), ``slice_feed_data`` (1,602), the crossbar's
``beat_data`` (525) and ``slice_cfg_rdata`` (499). About 240 registers of each south stage stand in
the band, and every wire from them to slice 1's pins must pass the spine's 12 um foot, since the
notch closes the way east of it. The record output's low stage then held a column of 140 rows at the
spine's foot (y = 128 to 166 um), where the south slices' feed and configuration pins face the
spine, and commit 188992e moved it into a block below the arbiter's, beside the crossbar.

**Run 5, the low stage in the band (commit 188992e).** ``make top-place top-check top-image
top-cts`` (4 threads) placed with -47.5 ps setup at SS (TNS -306 ps); the floorplan check passed all
18 items. The census shows that the move did not bring the south stages into the spine: 217 and 199
of their registers still stand in the band, and the spine's rows hold only 788 um2 of cells, about 42%
of them, as in run 3 (890 um2). So the spine was never full, and the stage registers go to the band
because the placer draws them to the logic that they serve there. They need placement of their own
beside their slice's pins, spread over the spine's width rather than the 4 um columns that failed
before; that is open.

**Second trial, delay cells for hold (commit 4c75dd7).** The repair after the tree ran again by hand
on the trial's tree with HB1xp67 to HB4xp67 freed for the hold repair alone. It completed, with 7,081
hold buffers against 12,306 that had reached the limit:

=======================  ==============
figure                   after repair
=======================  ==============
setup WNS, SS            -105.7 ps
setup TNS, SS            -13,387 ps
hold WNS, SS             +7.9 ps
hold WNS, FF             -115.1 ps
hold buffers             7.37%
SLVT share               4.96%
=======================  ==============

The worst setup paths run from the m_axis_tready input to the output stage's load enables (-106 ps,
a budget of 520 ps on a port that drives some 150 enables), then from the AXI ports' inputs into
``u_ctrl`` (-64 ps) and from its registers to the ports (-80 ps); the worst hold miss at FF is on
the AXI outputs (s_axil_rresp[0], -115 ps). The AXI ports count from the forwarded clock's own pin,
while their registers' clock arrives about 300 ps after clk's pin at FF, so their hold and setup
pull against each other across the port. These paths were not read further.

Run 5 went on through the tree and the repair after it, with the delay cells freed for hold and the
stage branches of commit 0d02eec (make, 4 threads). The tree's branch means lie within 471 to 488 ps
at SS, the registers from 458 to 524 ps with the divider at 240 ps, and the four taps 6.6 ps apart
(placement estimates). After repair:

=======================  ==============
figure                   run 5
=======================  ==============
setup WNS, SS            -94.2 ps
setup TNS, SS            -4,734 ps
hold WNS, SS             +7.8 ps
hold WNS, FF             -141.8 ps
hold buffers             7.57%
SLVT share               4.88%
=======================  ==============

The worst setup path runs from the field map's ``access_write`` in the band to slice 3's pins
(-94.2 ps), then the page pool to lane 2's feeder (-54.5 ps) and the AXI inputs (-21 ps); the hold
misses at FF are the AXI ports' (-75 ps on inputs, -112 ps on outputs). The congestion probe on this
tree left 3,083 overflows after five iterations (954 on M6, 816 on M7), half of run 4's, still at the
spine's foot (1,154 in x = 120 to 160 um, y = 120 to 160 um) and beside the notch (663, in gcells of
no capacity), on the south stages' feed, result and configuration buses.

**Run 6, the notch's face on the spine's east edge (commit 3ab4c60).** Run 5's congestion report,
summed in 6 um squares, put the overflow in three places: 420 in gcells of no capacity in the notch's
corner (x = 158 to 174 um, y = 108 to 127 um), about 380 on M7 over slice 0's south edge (x = 124 to
152 um, a capacity of 6 a gcell), and about 270 on M6 jogging east from there into the spine. The
notch's west face stood on the spine's centre line, so only the spine's west half led down into the
band, and of its 12 um only 6 um carried M2 to M5 past the slices' south edge. The face now lines up
with the spine's east edge (the notch is 16.0% of the box), the band's rows still end at the centre,
and clk and rst_n stand at the top of the face, since slice 1 stands on the notch's top face. ``make
top-place top-check top-image top-cts`` (4 threads): placed setup -33.2 ps at SS (TNS -151 ps), all 18
floorplan items pass, and after the tree and its repair:

=======================  ==============  ==============
figure                   run 5           run 6
=======================  ==============  ==============
setup WNS, SS            -94.2 ps        -93.3 ps
hold WNS, FF             -141.8 ps       -115.1 ps
hold buffers             7.57%           7.73%
congestion probe         3,083           1,921
=======================  ==============  ==============

The probe's overflow still sits at the spine's foot and beside the notch, on the south stages' result
and feed buses. The worst setup paths were unchanged: the field map's ``access_write`` into slice 3's
``cfg_write`` (-93.3 ps) and stage 2's ``slice_cfg_addr[4]`` into slice 3's pins (-76.9 ps), and
then ``m_axis_tready`` into the output stage (-75.5 ps).

**Run 7, one set of table write registers a stage (commit 115776f).** Those paths showed that
synthesis had merged the four stages' reset and table write registers, whose inputs are shared, into
one register, so a flop in the band or in stage 2 drove all four slices' pins. The registers are now
kept (``keep`` on their always blocks), four copies of each. Placed setup at SS went from -33.2 ps to
+24.5 ps. The same run left the hold between clk_axi and the forwarded s_axil_aclk out of the
multi-corner repair. At FF the forwarded clock read 281 ps as a launch and 581 ps as a capture, and
the AXI ports missed hold by 115 ps, while a session with FF alone gives their worst paths +173 ps
(inputs) and +176 ps (outputs):

.. code-block:: text

   Startpoint: s_axil_awvalid (input port clocked by s_axil_aclk)
    281.4  281.4   clock network delay (propagated)
   ...
    537.5  537.5   clock network delay (propagated)      (SS and FF loaded)
          -65.8   slack (VIOLATED)
    333.9  333.9   clock network delay (propagated)      (FF alone)
          173.0   slack (MET)

After the tree setup read -106.1 ps, all on ``m_axis_tready``: hold repair had put a 116 ps delay
cell (HB4xp67) right after the port's buffer for a 4 ps hold miss on the output stage's beat count,
ahead of all 150 load enables. The port's first two nets are now kept from repair (commit 56c7c48),
and the tree stage was run again on the same placement:

=======================  ==============  ==============
figure                   run 7           run 7, ready kept
=======================  ==============  ==============
setup WNS, SS            -106.1 ps       -12.0 ps
setup TNS, SS            -12,532 ps      -12.0 ps
hold WNS, SS             +7.1 ps         +7.1 ps
hold WNS, FF             +5.6 ps         +5.6 ps
hold buffers             7.29%           7.29%
SLVT share               6.86%           6.86%
=======================  ==============  ==============

The one miss left is ``scan_in[4]`` into slice 2's pins, with scan_en free as the flow times it. The
beat count's hold at FF now reads +1.7 ps. The four taps lie 6.7 ps apart, the core registers from
465 to 547 ps at SS with the divider at 223 ps, and clk_axi's registers at 469 ps (placement
estimates). A congestion probe on run 7's first tree left 2,667 overflows (954 on M6, 624 on M7), more
than run 6 and in the same place, with 809 in x = 160 to 200 um, y = 120 to 160 um, and 363 over the
line buffer's channel (x = 80 to 120 um, y = 80 to 120 um). The spine's foot remains the open fault of
the top's routing.
The full global route stage (``make top-grt``, 6 threads) on run 7's repaired tree ran 9 of its 50
extra iterations in about half an hour and was stopped, without a congestion figure, to free the cores
for the slice's sign-off run.

**Run 8, on the routed slice's views (commit 35fe878).** The top ran again from its floorplan on the
views written from the routed slice (``make top-place top-check top-image top-cts``, 3 threads).
Placed setup read -8.8 ps at SS and the floorplan check passed. After the tree and its repair: setup
-4.4 ps at SS (one endpoint), hold +10.7 ps at SS and +7.3 ps at FF, 7.17% hold buffers, the four
taps 6.6 ps apart, clk's mean arrival 430 ps at SS (placement estimates). No congestion probe or
global route was run on it.
A congestion probe on run 8's tree left 1,709 overflows, 1,063 of them in x = 140 to 180 um,
y = 100 to 140 um, at the spine's foot; 548 lay in gcells without capacity over the notch, on lanes 0
and 1's ``slice_feed_data`` and ``slice_result_bound``. All four result buses crossed the foot there on
their way to the arbiter beside the crossbar.

**Run 9, the arbiter in the spine (commit c3820f2).** The result arbiter's job and grant registers
(191) were set out in a block in the spine just below the record pipeline's high stage, where the four
result buses meet, so that only the job runs down to the extractor; the record low stage took the
arbiter's old block at the foot of the spine. M6 and M7 got a global-route adjustment of 0.10 beside
0.25 on M2 to M5, since over the slices they carry only the grid's straps and the buses that run there
by design. With the new placement the second timing-driven pass of global placement stopped in
OpenSTA's required-time search (an index out of range in ``RequiredCmp::requiredsSave``, from the
resizer's rebuffering) at 6 threads and at 4 alike, so the top's placement (``flow/top_place.tcl``)
reweights its nets once, at 64% overflow. On the routed slice's views (``make top-cts``, 4 threads):

=======================  ==============  ==============
figure                   run 8           run 9
=======================  ==============  ==============
placed setup WNS, SS     -8.8 ps         -61.0 ps
setup WNS, SS, tree      -4.4 ps         +2.5 ps
hold WNS, SS, tree       +10.7 ps        +16.5 ps
hold WNS, FF, tree       +7.3 ps         +8.1 ps
hold buffers             7.17%           6.57%
SLVT share               7.17%           7.15%
cells                    --              63,068
=======================  ==============  ==============

Placed setup missed on 159 endpoints: 88 on ``u_record_out.m_axis_tdata`` from ``m_axis_tready``
through a buffer placed 44 um west of the port, 22 on the arbiter's ``job_bound`` through the
``last_taken`` select's buffer tree, and 48 into the lanes; the repair after the tree met them all
(placement estimates). The probe and the global route of run 9 were cut off when the machine stopped,
and its databases were lost with it.

**Run 10, on views from the slice's tree (commit c3820f2).** The machine was replaced, and every
result was built again from the committed files. While the slice's detailed route ran, the top ran
from its floorplan on views written from the slice's clock-tree database, one corner a session with
placement parasitics (``make top-cts top-grt``, 4 threads). These views are not the routed slice's,
so the figures below are for comparing floorplans only:

=======================  ==============
figure                   run 10
=======================  ==============
setup WNS, SS, tree      -45.1 ps
setup TNS, SS, tree      -455.7 ps
hold WNS, SS, tree       +11.4 ps
hold WNS, FF, tree       +4.1 ps
hold buffers             7.09%
SLVT share               7.31%
cells                    63,423
congestion probe         787
global route             337
=======================  ==============

The probe left 345 overflows on M6 and 296 on M7; 325 of the 474 gcells that its report lists lie in
x = 160 to 180 um, y = 120 to 140 um, where the spine's foot meets the notch's corner, on lane 1's
``slice_feed_data`` and ``slice_result_bound``. The guides of ``lanes[1].u_spine_stage.slice_feed_data[18]``
show why: from its register in the band at (158.2, 106.0) the net runs east on M2 at y = 123 um
through the notch's obstruction to x = 171 um, climbs to M7 over slice 1, and comes back west on M6 to
the pin at (164.4, 171.9). At the band's top edge the spine's vertical tracks are full (about 80 wires
per 4 um on M3, 60 on M5 and 40 to 55 on M7, against about 83, 62 and 56 tracks), while M7 over
slice 0 carries 40 to 55 wires per 4 um next to the spine and under 30 west of x = 130 um. Of the 964
nets that cross y = 127.9 um between x = 60 and 166 um, 566 are buffered nets (the record pipeline,
the job and the north stages' buses) and about 260 are lanes 0 and 1's own buses. The full stage
(50 extra iterations, about 90 minutes, most of it in the timing-driven route's slack updates) left
337: 135 on M6 and 184 on M7, 39 of the 106 reported gcells at the notch's corner and 52 over
slice 0's east edge (x = 140 to 160 um, y = 140 to 230 um), where the buses step from M7 over the
slice to M6 on their way to the pins.

**Run 11, the south slices' input registers at their pins (not kept).** Each input pin of slices 0
and 1 that a register of its spine stage drives got that register (124 a slice) in a column against
the spine's edge at the pin's height. After the tree setup read -11.1 ps at SS and hold +14.5 ps at SS
and +7.7 ps at FF, with 62,330 cells and 6.51% hold buffers. The probe, however, left 959 overflows,
554 at the notch's corner: the columns took rows that the stages' result registers had used, and 33 of
lane 1's moved into the band, so that their ``slice_result_bound`` nets from the pins at y = 186 to
191 um ran down through the notch's corner instead. The floorplan went back to run 10's.

**Run 12, no adjustment on M6 and M7.** Probes on run 10's tree tried three changes. With M6 and M7
at 0 instead of 0.10 the probe left 423 overflows (M6 218, M7 192), 131 of the 204 reported gcells
still at the notch's corner. A region adjustment of 0.05 on M5 over the spine's foot counted twenty
times the layer's resource (14,337,742 against 713,987) and was dropped. An obstruction on M6 and M7
over slice 1's corner next to the notch left 560, with the overflow moved into the obstruction. M6
and M7 now have no adjustment. The adjustments are read by the
placement's routability mode too, so run 12 ran again from its placement on the same views
(``make top-grt``, 4 threads):

=======================  ==============  ==============
figure                   run 10          run 12
=======================  ==============  ==============
setup WNS, SS, tree      -45.1 ps        +1.3 ps
hold WNS, SS, tree       +11.4 ps        +12.8 ps
hold WNS, FF, tree       +4.1 ps         -1.5 ps
hold buffers             7.09%           6.78%
cells                    63,423          63,298
global route overflow    337             251
M6 and M7 overflow       135 and 184     62 and 169
=======================  ==============  ==============

Of the 61 gcells that the report lists, 36 still lie at the notch's corner (x = 160 to 180 um,
y = 120 to 140 um), 16 over slice 0's east edge and 7 in the spine above the foot. The global route
stage stops on overflow, so no repair or detailed route followed. What is left is the crossing itself: at the band's top edge the
spine's vertical tracks are full and the buses step onto M7 over the slices within a few rows.

**Run 13, on the routed slice's views (commit b547e4e).** With the slice's final views written again,
the top ran from its floorplan (``make top-cts``, 4 threads). After the tree and its repair: setup
-22.6 ps at SS (TNS -31.5 ps), on ``s_axis_tvalid`` into the line input's clock gate and -8.9 ps on
``scan_out[9]``; hold +7.7 ps at SS and +3.6 ps at FF; 63,676 cells, 6.61% hold buffers, 7.21% SLVT;
the four slice taps at 162.0 to 170.2 ps at SS (8.2 ps apart), mean arrival 434.0 ps for clk and
431.2 ps for clk_axi at SS (placement estimates). A probe of its global route left 453 overflows
(M7 251, M6 186), 121 of the 191 reported gcells at the notch's corner.

The full global route of run 13 (``make top-grt``, 4 threads, about 90 minutes) ended with **no
overflow**: M3 38.9%, M2 27.5%, M5 21.2%, M4 19.3%, M7 9.2% and M6 7.6% of their tracks used. Its
fifty extra iterations cleared what the probe's five left. Timing on the global route's parasitics
then read, before and after the stage's one round of repair:

=======================  ==============  ==============
figure                   before repair   after repair
=======================  ==============  ==============
setup WNS, SS            -355.5 ps       -235.0 ps
setup TNS, SS            -39,001 ps      -733.7 ps
hold WNS, SS             -18.3 ps        +6.1 ps
hold WNS, FF             -24.4 ps        -4.5 ps
hold buffers             6.61%           7.01%
cells                    63,676          64,378
=======================  ==============  ==============

The worst path runs from the arbiter's ``last_taken[0]`` through its select buffers into
``job_bound[16]``; an INVx1 in the select logic drives 48.7 fF over a long wire, with 411 ps of slew at
its output and 601 ps at the far end, 253 ps of the path. The next ones are the line buffer's
``feed_lane[3]`` into the north feeders' ``beat_data`` (-74.1 to -35.9 ps) and u_ctrl's
``slice_select`` into its response data (-30.5 ps). The stage repairs once; the slice's global route
repairs a second time where a corner still misses, and the top needs the same before its detailed
route.

A second round of the same repair, run by hand on run 13's global route database (4 threads, about
15 minutes), read setup -2.8 ps at SS (one endpoint, ``s_axis_tvalid`` into the line input's clock
gate), hold +13.3 ps at SS and +4.0 ps at FF, with 64,507 cells and 7.06% hold buffers: after the first
round 820 pins stood over the slew limit (up to 977 ps), on nets that its legalization and new global
route had lengthened. The global route stage (``flow/top_route.tcl``) now repairs a second time where a
corner still misses, as the slice's does; it has not run again in the stage itself.

**Run 14, the second round of repair in a session of its own (commits aa11f83 and e8a1249).** The
global route stage with its second round in the same session (``make top-route``, 8 threads, on
run 13's tree) repeated run 13's first round to the figure (-235.0 ps at SS, -4.5 ps of hold at FF,
64,378 cells), and the second round then read -96.8 ps at SS (u_ctrl's ``slice_select[0]`` into its
``response_data[10]``, through a 394 ps slew on a long wire) and -14.3 ps of hold at FF, with 713 pins
over the slew limit. The detailed route's gate stopped it. The same round read on the first round's
database in a new session gives run 13's hand figures again, so the global route stage went back to
one round and the second runs in a stage of its own (``flow/top_grt_repair.tcl``, ``make
top-grt-repair``), which the detailed route reads. The first round's database is run 13's.

That round read -2.8 ps at SS and +4.0 ps of hold at FF, but 646 pins stood over the 320 ps slew
limit at SS, 617 of them SE pins of the scan enable tree's buffers (up to 481 ps, nets of 60 to 97
loads with about 300 um of route). Every repair of the top had run with scan_en held at 0, where the
resizer leaves a constant net alone. The stage's repair_design now runs with scan_en free and aims a
tenth inside the limits:

=======================  ==============  ==============
figure                   scan_en at 0    scan_en free
=======================  ==============  ==============
setup WNS, SS            -2.8 ps         -2.8 ps
hold WNS, SS             +13.3 ps        +13.3 ps
hold WNS, FF             +4.0 ps         +4.8 ps
pins over slew limit     646 (481 ps)    45 (333.6 ps)
buffers from repair      59 in 47 nets   250 in 175 nets
hold buffers             7.06%           7.03%
cells                    64,507          64,701
=======================  ==============  ==============

These are global-route estimates; the one setup miss is ``s_axis_tvalid`` into the line input's clock
gate, as after the tree.

The detailed route read that database (``flow/top_detail_route.tcl``). At 8 threads it fell from
44,456 violations after its first iteration to 10,433 after its eighth, about 4% and 9 minutes an
iteration, and was stopped: the settings' 64 iterations would have taken most of a day. It ran again
at 12 threads with the route stopped after ten iterations (``make top-route TOP_ROUTE_ITERATIONS=10``,
2 hours 13 minutes), with the same counts at each iteration, and ended with **5,737 violations**, every
net routed and no antenna violation:

=======================  ==============
iteration                violations
=======================  ==============
1                        44,456
2                        22,296
3                        20,152
4                        14,071
5                        12,456
6                        11,452
7                        10,813
8                        10,433
9                        8,196
10                       5,737
=======================  ==============

By kind, 2,242 end-of-line keep-outs, 1,727 shorts, 578 metal spacings, 489 cut spacings and 478
end-of-line spacings; by layer, M3 2,149, M4 1,224, M2 832 and M5 809, with 171 on M6 and M7. They
lie in two places:

- in the spine beside slice 0, x = 152 to 162 um (3,600 markers), in clusters at y = 120 to 130,
  140 to 160, 190 to 200 and 220 to 250 um, where the spine stages' cells stand; the spine beside
  slices 2 and 3 has almost none;
- at the north end of the field map's SRAM and its pin column (x = 58 to 72 um, y = 60 to 100 um,
  1,790 markers), where the channel between it and line buffer bank 0 opens onto the band.

The global route had no overflow in either place, at the gcell's grain. Both are places where a
narrow channel holds many cells and their pins; the next run needs fewer cells, or room for wiring,
in the spine beside slice 0 and at that channel's mouth.

Room in the spine and at the channel mouth (runs 15 and 16)
-----------------------------------------------------------

We measured the cell area on run 14's repaired global route. In the spine beside slice 0 the rows were
8 um wide, between 2 um halos, and held 46 to 77 um2 of cells per 10 um of height, so 60% to 96% of
the rows. The largest groups were the spine stages' flops (229 um2), 481 long-wire buffers of x12 and
x16 (144 um2), 672 hold buffers and the arbiter's 191 flops. Above the field map SRAM (x = 49 to
78 um, y = 84 to 125 um) the dealer's 1,166 flops and 1,037 hold buffers filled 85% of the rows.

Run 15 and run 16 took these changes from the floorplan on. The macro halo went from 2 um to 1 um,
so the spine's rows are 10 um wide. Utilization went from 0.55 to 0.45, which made the band 8 um
taller and the die 390.4 um tall. Placement density went from 0.70 to 0.58. M8 straps moved to a
5.4 um pitch and M9 straps to 7.2 um. The flow now times hold at the ports that are timed against clk
into the AXI domain. Runs 15 and 16 also estimated signal wires at M6's RC in placement and after
the tree. At placement, the spine held 22 to 69 um2 of cells per 10 um of height (run 15), against
rows of 100 um2.

Estimating signal wires on M6 was a mistake. Placement left long nets unbuffered. Run 16's global
route read -1,004.8 ps of setup at SS before repair, including one wire of 257 ps into a single
gate. The tree's AXI branch came out at 576 ps, against 442 ps for lce_ctrl's core side. The
estimate is now back to the platform's. Run 15 stopped after the tree, where four repair buffers
over a slice did not legalize. Run 16 stopped in the second repair round, where hold repair's own
legalization failed on the same kind of buffer. Both stages now legalize with the wider reach first.

Run 16b (commit ad22649, 8 threads) changed only the estimate, back to the platform's. The tree did
not balance its gated branches:

=======================  ==============  ==============
figure (SS, placement)   run 14          run 16b
=======================  ==============  ==============
slice taps               162.0-170.2 ps  159.4-165.9 ps
band_gated max           500.6 ps        791.6 ps
north_gated mean         439.7 ps        581.8 ps
axi mean                 431.2 ps        511.5 ps
setup WNS after tree     -22.6 ps        -142.1 ps
hold WNS at FF           +3.6 ps         -143.5 ps
=======================  ==============  ==============

The global route then failed with 353 overflows, all on M6 (296) and M7 (57). We did not read where
they are. Every figure in this section is an estimate. None of these runs reached the detailed route.
The most likely cause of the late gated branches is the lower density, which spreads each gate's
registers further. That is not yet checked.

IR drop
-------

We estimated the static drop with OpenROAD's analyze_power_grid in a scratch session, with the
resistances and feed points of sign-off's run 14 and its instance powers (the mean power density for new cells). It ran
on run 14's final database and read 3.94% on VDD, where sign-off read 3.86%. The grid's M8 and M9
set the drop. M9 is 0.4 ohm a square, the straps stood 43.2 um apart for each net, and each bump fed
a single strap.

=====================================  ==========  ==========
grid (run 15's tree database)          VDD         VSS
=====================================  ==========  ==========
M8 10.8 um, M9 7.2 um                  1.42%       2.39%
M8 5.4 um, M9 7.2 um (committed)       1.18%       1.34%
M8 10.8 um, M9 7.2 um, 2 um wide       1.38%       2.24%
=====================================  ==========  ==========

The feed points are now generated from the grid (scripts/power_sources.tcl, ``make
top-power-sources``). Each 16 um bump feeds every strap of its own net that it covers, at three
points along the strap. On run 14's grid the script gives the same 111 VDD points as the old
hand-written list. These are probe estimates, not sign-off figures.

Run 17, the spine stages back in the spine and the corners timed apart
-----------------------------------------------------------------------

Run 16b's late gated branches came from the placement density. We measured every clock gate's
registers on run 14's repaired global route and on run 16b's tree. At 0.58 the placer had spread
the spine stages' registers into the band and the strip under slice 1, up to 150 um east of the
spine, and the field range's job gate drove registers across most of the die:

============================================  =====================  =====================
clock gate (half perimeter of its registers)  run 14 (density 0.70)  run 16b (density 0.58)
============================================  =====================  =====================
``u_extract.u_field_range.u_job_gate``        227 um                 604 um
``lanes[0].u_spine_stage.u_main_gate``        186 um                 557 um
``lanes[1].u_spine_stage.u_main_gate``        183 um                 302 um
============================================  =====================  =====================

Run 17 (commit 8af86c9, 8 threads) went back to a density of 0.70 and kept the 1 um halos and the
utilization of 0.45, so the spine's rows stay 10 um wide. It also took the slice's views from the
slice's ECO database, written without the slice SDC's derates, which the top now applies to the
views' arcs itself. The tree came out balanced again, and the global route finished without overflow:

=======================  ==============  ==============
figure                   run 16b         run 17
=======================  ==============  ==============
slice taps               159.4-165.9 ps  160.7-167.9 ps
band_gated max           791.6 ps        575.3 ps
north_gated mean         581.8 ps        479.0 ps
setup WNS after tree     -142.1 ps       -35.1 ps
global route overflow    353             0
global route wire        998,181 um      784,609 um
=======================  ==============  ==============

The global route's repair left -101.2 ps at SS, and a second round in a new session -96.5 ps, on
u_ctrl's ``slice_select`` (clk_axi) into its ``response_data`` (clk). The path runs from u_ctrl in the
band up the spine to the north slices' read data at y = 281 um and back down to the spine's foot, and
it starts 152 ps late, since the launching register's clock arrived at 587 ps against 435 ps at the
capturing one.

That skew came from the timer, not from the tree. Every stage after placement loads SS and FF in
one session, and there OpenSTA mixes the corners in clk_axi's source latency and in the ports'
reference arrival. In the hold report at FF, the capturing clk_axi path carried SS delays up to the
divider. We timed the same databases with each corner alone:

==================================================  ==================  ===========
figure (run 17's tree, and its first repair round)  SS and FF together  one corner
==================================================  ==================  ===========
scan_in[10] into u_ctrl.s_axil_rdata[5]'s SI, FF    -155.4 ps hold      +53.4 ps
the same path at SS                                 +133.9 ps setup     +312.5 ps
clk_axi registers' mean latency, SS                 457.5 ps            546.9 ps
clk_axi registers' mean latency, FF                 405.7 ps            301.2 ps
==================================================  ==================  ===========

The tree stage balances clk_axi to lce_ctrl's core side on figures of the first kind, and had put four
delay buffers on the divider's branch. With SS alone the AXI registers' clock pins stood at 588 ps and
lce_ctrl's core-side registers at 520 ps. The tree is now balanced with SS alone loaded, and the
detailed route's timing gate (``flow/top_route_gate.tcl``) runs once for each corner. Sign-off
already times each corner in a session of its own. The stages' repairs still run with both corners,
where the mixed figures are pessimistic.

Run 17 then ran again from its tree (commit e064cf3 and the third round below). With SS alone the
tree stage put one delay buffer on the divider's branch instead of four, and clk_axi's registers
came out at 478.4 ps against 471.3 ps for lce_ctrl's core side (placement estimates). The global
route again had no overflow. Its repair now runs in three sessions, each on the last one's database,
since the u_ctrl path still read -24.7 ps after two:

===========================  ==============  ==============
figure (SS, both corners)    first tree      tree at SS
===========================  ==============  ==============
setup WNS after the tree     -35.1 ps        -24.6 ps
global route, before repair  -200.3 ps       -257.8 ps
global route stage           -374.7 ps       -109.9 ps
repair round 1               -101.2 ps       -51.9 ps
repair round 2               -96.5 ps        -33.4 ps
repair round 3               not run         -23.2 ps
===========================  ==============  ==============

The gate then read, one corner a session, setup -14.5 ps at SS (``u_ctrl.response_data[21]``) and
+149.0 ps at FF, hold +6.7 ps at SS and +5.0 ps at FF, and the detailed route started (``make
top-route TOP_ROUTE_ITERATIONS=10``, 8 threads). The repaired global route has 63,616 cells, 9,981 um2
of cell area, 6.95% hold buffers and 7.74% SLVT cells.

The detailed route ran its eleven iterations (0 to 10) in 1 hour 33 minutes on 8 threads and ended
with **52 violations**, against run 14's 5,737, and no antenna violation:

=========  ==========
iteration  violations
=========  ==========
0          25,827
1          4,422
2          3,164
3          315
4          156
5          113
6          98
7, 8       97
9, 10      52
=========  ==========

Of the 52, 48 are rect-only markers, with two shorts and two metal spacings. By layer 36 are on M5,
6 on M4, 6 on M6, 2 on M3 and 2 on M7. They lie in small clusters in the spine (x = 151 to 159 um)
and a few in the band, and the spine beside slice 0 and the field map SRAM's channel, where run 14's
route failed, no longer stand out. The ECO stages route the nets at these markers again.

ECO stages on run 17's route
----------------------------

The ECO stages (``make top-final TOP_ROUTE_ITERATIONS=10``, 12 threads) each read parasitics that a
session of their own extracts first. The scan shift ECO read -177.5 ps of hold at SS and -123.5 ps at
FF on the extracted route, with both corners loaded. It put four HB4 delay cells on s_axil_aclk's pin
(its hold went from -177.5 to +40.2 ps, still with both corners), 688 hold buffers for 623 endpoints,
and routed again 1,364 nets of new cells and 9 nets at the route's markers. Its detailed route of nine
iterations (40 minutes) went from 2,673 violations to 66, with no antenna violation:

.. code-block:: text

   s_axil_aclk hold slack -177.5 ps after 0 delay cells
   s_axil_aclk hold slack 40.2 ps after 4 delay cells
   [INFO RSZ-0046] Found 623 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 688 hold buffers.
   ECO: 1364 nets of new or resized cells routed again
   ECO: 9 more nets at the markers of route_drc.rpt routed again

Most of the route's 52 markers carry no net (rect-only markers on M5), so only 9 nets were routed
again for them. The shift figures were taken with both corners in one session, where the AXI clock's
figures are pessimistic, so some of the 688 buffers may answer misses that a single corner would
not show; that was not checked.

The func ECO then repaired 255 slew violations with 183 buffers and 70 resized cells, and started its
setup repair at -96.6 ps at SS (176 endpoints, the worst ``u_result_arb.job_bound[14]``). That repair
ran on one thread on the extracted parasitics and showed no progress line after its first in 51
minutes, so the run was stopped there. The finish stage, the layout picture and the top's ``signoff
run`` on run 17 have not run. The next run needs a bound on that repair, or its setup repair on the
global route's parasitics instead, before the func ECO can finish; why each pass is so slow on the
extracted parasitics was not looked into.
