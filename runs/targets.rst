Targets outside sign-off: first measurements
============================================

Sign-off judges timing, clocks and layout level by level, but some of the specification's targets
span both levels or are not among its checks. The scripts in ``scripts/targets`` measure those, and
``make targets-slice`` and ``make targets-top`` run them on the final databases. Each prints PASS or
FAIL against its target and exits non-zero on a miss or when it can't measure. Until the final
databases exist, earlier stages stand in through ``SLICE_DB``, ``TOP_DB`` and ``SLICE_LIB``, with an
empty ``SLICE_SPEF`` or ``TOP_SPEF`` for parasitics estimated from the placement.

How the figures are taken
-------------------------

Every clock figure is a late arrival of the rising edge at SS, with the SDC's 5% derate and the
clock propagated. A slice register's arrival at the top is its slice's tap arrival (at
``u_sliceN/clk``) plus that register's own arrival inside the slice, measured once from the root of the slice's tree
(``slice_clock.tcl``), so that the driver that the slice's SDC sets on its clock port stays out. Core-domain skew is the spread over every ``clk`` register of the
top and of all four slice copies, SRAMs and clock gates left out. Insertion delay is the latest of
those arrivals, and for ``clk_axi`` the latest over its own registers.

Hold buffers are the instances that ``repair_timing -hold`` adds. It names them ``hold`` and a number,
and in the slice's databases every such instance is a ``BUFx2_ASAP7_75t_R`` (5,139 of them after
global routing). Other buffers, such as the tree's ``clkload`` cells and the ``delaybuf`` cells that
balance gated branches, are not hold buffers. Shares are taken over the standard cells without taps,
fill and decap, as in the flow's own stage summaries. Utilization counts cells, taps and SRAMs over the
core. The specification asks only that a slice be near 54% and 1.3 to 1, so the script allows the
floorplan check's bands (6 points and 0.05).

Databases measured
------------------

Copies were taken under ``build/targets/snapshot`` while the slice was being routed, and measured
there.

===================  =====  ======================================================================
database             UTC    checkout it was written from
===================  =====  ======================================================================
slice ``cts.odb``    21:28  d65d675, with the slice's back-end scripts changed and not yet committed
slice ``grt.odb``    21:43  the same
slice view           18:54  8c1c537 (``lce_slice.lib`` of the placed slice, without its tree)
top ``place.odb``    19:13  8c1c537
top ``htree.odb``    22:10  87a0317, with the top's tree scripts not yet committed
===================  =====  ======================================================================

Results
-------

===================  ============  ==============  ================  ============  =============
figure               target        slice, tree     slice, global     top, placed   top, H-tree
                                                   route
===================  ============  ==============  ================  ============  =============
hold buffers         under 10%     7.83%           8.49%             0.00%         0.00%
SLVT cells           at most 32%   5.52%           5.43%             6.39%         5.70%
utilization          near 54%      58.7%           59.2%
aspect ratio         near 1.30     1.30            1.30
channels             12 um                                           12.00, 4.00   12.00, 4.00
tap spread           20 ps                                           no tree       20.3 ps
core-domain skew     100 ps                                          no tree       1,217.2 ps
insertion, clk       595 ps                                          no tree       1,666.0 ps
insertion, clk_axi   420 ps                                          no tree       111.7 ps
===================  ============  ==============  ================  ============  =============

The placed top has no clock tree, so ``top_clock.tcl`` fails there without a figure:

.. code-block:: text

   FAIL clock tree: not built: 73 register and slice clock pins hang on the clk port's net
   FAIL tap_spread_ps: not measured, since the top has no clock tree

The first H-tree of the top (the tree stage before its repair) was measured as it appeared. Read with
the placed slice's view, its taps arrived at 675 to 695 ps. That view was written before the slice's
own tree, so its ``clk`` pin loads 955 fF, where the root of the slice's tree loads 9 fF. The script now
refuses such a view. The figures in the table come from a view written here at SS from the slice after
global routing (``build/targets/snapshot/lce_slice_grt_SS.lib``):

.. code-block:: text

   FAIL tap_spread_ps: 20.3 ps, at most 20 ps (u_slice0 180.5, u_slice1 179.4, u_slice2 199.7, u_slice3 199.5)
   FAIL core_skew_ps: 1217.2 ps over 36562 registers (12358 top, 6051 in each slice), at most 100 ps,
     earliest 448.8 at a register of u_slice1,
     latest 1666.0 at u_extract.u_field_mask.field_start[56]$_DFF_P_/CLK
   FAIL insertion_delay_ps clk: latest 1666.0 ps, mean 702.5 ps, at most 595 ps
   PASS insertion_delay_ps clk_axi: latest 111.7 ps from u_clock_reset.u_clock_mux.u_mux/Y over 99
     registers (1258.8 ps from clk), at most 420 ps

The flat dry run below gives a check on the sum of tap and slice arrivals. For the register
``line[0].u_context.bound[0].value[0]`` of ``u_slice0`` the scripts give 479.6 ps (180.5 at the tap and
299.1 inside), and flat timing on the same databases gives 462.1 ps (174.9 at the tree's root and
287.2 inside). The tap buffer's sharper edge makes the slice's tree about 12 ps faster than the
driver that the slice's SDC assumes, so the scripts read the slice registers 15 to 20 ps late. That
errs on the safe side for insertion delay and shifts every slice register alike for skew.

``clk_axi`` is counted from the test clock mux, where the SDC creates it, because its own tree starts
there. Counted from ``clk`` it would include the core tree and the divider, and it is balanced to the
core tree's arrival, which alone is allowed 595 ps.

Both spine channels are exactly 12 um, the limit, and the channels between the rows are 4 um.

Inside the slice after global routing, the registers' arrivals run from 269.4 to 323.9 ps after the
root of its tree (mean 300.0 ps, placement RC). Two things follow for the top's tree. The slice's taps
must arrive by about 270 ps, or the slice registers alone pass the 595 ps insertion target. The slice
already uses 54 ps of the 100 ps skew, so the tap spread and the top registers' distance from the
slices' window must share the remaining 46 ps.

The slice's utilization is 0.8 points inside its band after global routing. Cells added by detailed
routing repair or a second round of hold repair could take it out.

Bad cases
---------

``make targets-slice-bad`` and ``make targets-top-bad`` build damaged copies of the databases under
``build/targets/bad`` with ``tests/cases/targets/bad_slice.tcl`` and ``bad_top.tcl``, and succeed
only if every script fails on its own items. Both did on the databases above, the top's with the view
written from the slice after global routing, since ``top_clock.tcl`` stops at once on a view without a
tree.

=================  ========================================================  ===========================
script             damage                                                    result
=================  ========================================================  ===========================
``cell_mix``       hold buffers grown, every cell swapped to SLVT            15.65% and 100% (slice)
``slice_shape``    the north quarter of the rows and core removed            81.8%, 1.74 to 1
``channels``       east slices 8 um east, north row 10 um north              20.00 and 14.00 um
``top_clock``      40 buffers ahead of every sink, slice 3's tap 12 deep     spread 3,118 ps, skew and
                                                                             insertion missed
=================  ========================================================  ===========================

Flat timing
-----------

``scripts/flat_timing.tcl`` (``make flat-timing``) times ``lce_top`` flat in OpenSTA, one session for
each mode and corner, from both levels' final netlists and each slice copy's SPEF read under its
instance. It fails where a loaded net has no parasitics. Only the boundary nets of the slices are
exempt, since their two sides come from two SPEF files.

Only a dry run was possible (``make flat-timing-dry``). It read netlists written from the slice after
global routing and from the top with its first H-tree, and parasitics estimated from their placement.
All four sessions ran to their end in about four minutes each, and each says that it is no result.
The figures mostly show the unbalanced first tree:

=====================  =========  =========  =========  =========
worst slack (ps)       func SS    func FF    shift SS   shift FF
=====================  =========  =========  =========  =========
setup, whole design    -757.0     -384.0     887.0      913.2
hold, whole design     -684.8     -729.8     -883.4     -793.8
hold, into u_slice0    89.7       -84.0      89.7       -84.0
hold, out of u_slice0  -486.6     -471.5     -486.6     -471.5
hold, out of u_slice3  -64.3      -57.4      -64.3      -57.4
=====================  =========  =========  =========  =========

Each session also writes every slice pin's setup and hold slack and its arrival in all four
placements (``ports.tsv``), from which the slice's port budgets are to be derived once.
``make flat-timing-bad`` adds 1 ns of uncertainty to the functional SDC and failed on setup (-1,729
ps) and hold as expected.

Slice port budgets from run 18's flat timing
--------------------------------------------

``make flat-timing`` on run 18's final netlists and extraction (both levels routed, the slice from
its second ECO) wrote ``ports.tsv`` for each session. The worst slack over the four placements, by
port group, in func (shift gives the same figures for these ports):

==================  ==============  ==============  ==============  ==============
port group          setup, SS       hold, SS        setup, FF       hold, FF
==================  ==============  ==============  ==============  ==============
result_bound        +488.5          -55.6 (351)     +723.6          -46.2 (447)
result_template     +482.1          +15.2           +728.9          -20.7 (15)
result_context      +522.6          +6.4            +739.9          -14.7 (5)
result_match        +596.9          +20.3           +779.9          -18.0 (2)
result_valid        +70.2           +24.6           +409.0          -8.9 (2)
cfg_rdata           +597.5          -26.8 (20)      +773.1          -33.4 (66)
credit_context      +483.5          -16.9 (3)       +647.7          -21.9 (7)
cfg_rvalid          +249.2          +34.2           +483.7          +2.1
credit_valid        +248.5          +52.4           +495.1          +15.9
inputs, worst       +11.9           +98.1           +337.8          +45.4
                    (feed_context)  (scan_in)       (rst)           (scan_in)
==================  ==============  ==============  ==============  ==============

The figure in brackets counts the pins that miss. Every miss is hold on an output, where a register
of the top's spine stage captures the slice's output. The worst, slice 0's ``result_bound[18]`` into
``lanes[0].u_spine_stage.spare_result[18]`` at SS (-53.4 ps), is launched at 365.4 ps by the slice's
output gate branch and captured at 513.8 ps behind the top's spare clock gate and three leaf delay
cells. The top's own timing on the slice's views did not show these misses: the SS view gives
``result_bound[18]`` one clock-to-output arc of 354 to 366 ps for loads up to 5.8 fF, where flat
timing reaches the pin 309 ps after the output of the tap buffer that drives the slice's clock
pin. So the view is 45 to 57 ps late for hold on this pin, and the top's hold repair saw nothing to
repair.

The budgets that follow hold in all four placements with 15 ps to spare, and leave every output's
flat setup slack above zero:

- Outputs other than ``result_valid`` and ``scan_out``: ``set_output_delay -min -70`` (from 0), that
  is, each holds until 70 ps after the mean clock arrival at the slice's registers. The worst miss
  is 55.6 ps at SS; these outputs have at least 248 ps of setup slack.
- ``result_valid``: ``-min -25`` (its worst miss is 8.9 ps at FF, and it has 70.2 ps of setup slack
  at SS).
- Inputs, ``scan_out`` and the setup budgets: unchanged (150 ps each way, and 30% of the period for
  the scan ports). The inputs have no hold miss, and their setup slack at SS is as low as 11.9 ps.

These budgets are now in the slice's constraints of both modes. Since the machine was replaced and
every database was lost, the slice is built again with them from synthesis. The slack that the new
budgets leave in flat timing is an estimate until that build and the top's run on its views.

Not checked yet
---------------

The top's clock figures after its repaired tree, the flat timing itself and the top's hold buffer
share wait for the top's repair and routing. No figure above rests on extracted parasitics, and the
slice's view that the top read came from the placed slice, not from the one measured here.

Rebuilt slice, finished from its route
--------------------------------------

``make targets-slice`` on the slice finished from its detailed route (commit 02968df, ``make
SLICE_FINISH_FROM=route``, with its extraction):

.. code-block:: text

   note slice arrivals: 6051 registers, min 241.5 mean 271.2 max 333.4 ps, spread 92.0 ps, in build/targets/slice_arrivals.txt
   PASS hold_buffer_share lce_slice: 8.98% of 4425.4 um2 of cells (5449 buffers, 397.2 um2, BUFx2_ASAP7_75t_R), under 10%
   PASS slvt_share lce_slice: 5.52% of 27971 cells (LVT 9691, RVT 16737, SLVT 1543), at most 32%
   PASS slice_utilization: 59.2% (10123 of 17087 um2), aim 54% within 6 points
   PASS slice_aspect: 1.30 to 1 (core 149.26 x 114.48 um), aim 1.30 within 0.05

Run 22: flat timing and the top's targets
-----------------------------------------

``make flat-timing`` and ``make targets-top`` on run 22's final database (commit 3c2b426, the top
built on the slice finished from its detailed route, commit 02968df), with each level's extraction:

.. code-block:: text

   FAIL flat_timing func SS: setup WNS -28.4 ps
   FAIL flat_timing func SS: hold WNS -23.6 ps
   PASS flat_timing func FF: setup WNS 168.9 ps
   FAIL flat_timing func FF: hold WNS -9.8 ps
   PASS flat_timing shift SS: setup WNS 804.5 ps
   FAIL flat_timing shift SS: hold WNS -21.5 ps
   PASS flat_timing shift FF: setup WNS 871.7 ps
   FAIL flat_timing shift FF: hold WNS -4.8 ps

Worst slack on the slices' ports (ps):

====================  =======  =======  =======  =======
figure                slice 0  slice 1  slice 2  slice 3
====================  =======  =======  =======  =======
input setup, SS       +22.0    +44.6    -13.9    +15.4
output hold, SS       +52.6    +43.5    +54.0    +61.5
output hold, FF       +14.8    +9.9     +13.4    +20.4
input hold, FF        +39.2    +65.7    +36.9    +43.8
====================  =======  =======  =======  =======

The rebudgeted output holds do what they were derived for: on run 18 the slices' outputs missed hold
by up to 55.6 ps at SS and 46.2 ps at FF, and now every slice output holds with at least 9.9 ps at
FF, both modes alike. Slice 2's inputs miss setup by 13.9 ps at SS in flat timing, where the top's
own timing on the slice's view does not show it. The worst paths overall are the top's own, the same
that the top's sign-off reports: setup from the line buffer's bank 0 SRAM into lane 3's feeder
(-28.4 ps, 6 endpoints), output hold on the AXI4-Lite outputs (-23.6 ps at SS on s_axil_bresp[1]),
and in shift at SS s_axil_bready into u_ctrl.s_axil_bvalid, whose input delay flat timing takes
from a clock arrival inside slice 1 (-21.5 ps, against -8.1 ps in the top's own sign-off).

.. code-block:: text

   PASS tap_spread_ps: 10.2 ps, at most 20 ps (u_slice0 183.2, u_slice1 182.2, u_slice2 192.4, u_slice3 192.0)
   FAIL core_skew_ps: 405.5 ps over 36698 registers (12494 top, 6051 in each slice), at most 100 ps, earliest 120.4 at u_clock_reset.divider$_SDFF_PP0_/CLK, latest 525.8 at a register of u_slice2
   PASS insertion_delay_ps clk: latest 525.8 ps, mean 459.8 ps, at most 595 ps
   PASS insertion_delay_ps clk_axi: latest 126.1 ps from u_clock_reset.u_clock_mux.u_mux/Y over 97 registers (481.2 ps from clk), at most 420 ps
   PASS hold_buffer_share lce_top: 7.05% of 9714.7 um2 of cells (6708 buffers, 684.6 um2, HB4xp67_ASAP7_75t_R BUFx4_ASAP7_75t_SL), under 10%
   PASS slvt_share lce_top: 6.88% of 62479 cells (LVT 19044, RVT 39139, SLVT 4296), at most 32%
   PASS channel_width_um spine, south row: 12.00 um, at most 12 um
   PASS channel_width_um spine, north row: 12.00 um, at most 12 um
   PASS channel_width_um between rows, west: 4.01 um, at most 12 um
   PASS channel_width_um between rows, east: 4.01 um, at most 12 um

Insertion delay now passes (run 18: 609.6 ps in the congested spine). Core skew still counts the
divider register, clocked early by design, at 120.4 ps; without it the spread would start at the core
tree's earliest register, which the script does not report.

The signed-off slice
--------------------

``make targets-slice`` on the slice finished from its fourth ECO (checkout committed as c6fd9b2):

.. code-block:: text

   note slice arrivals: 6051 registers, min 241.7 mean 271.7 max 331.2 ps, spread 89.4 ps, in build/targets/slice_arrivals.txt
   PASS hold_buffer_share lce_slice: 9.04% of 4435.4 um2 of cells (5498 buffers, 400.8 um2, BUFx2_ASAP7_75t_R), under 10%
   PASS slvt_share lce_slice: 5.51% of 28067 cells (LVT 9731, RVT 16790, SLVT 1546), at most 32%
   PASS slice_utilization: 59.3% (10133 of 17087 um2), aim 54% within 6 points
   PASS slice_aspect: 1.30 to 1 (core 149.26 x 114.48 um), aim 1.30 within 0.05

Flat timing and ``make targets-top`` were not run on the top's run 23, which merges the slice
finished from its route; run 26 below is the first top since run 22 that they ran on.

Run 26: flat timing and the top's targets
-----------------------------------------

``make flat-timing`` and ``make targets-top`` on run 26's final database (commit 0609ce0's flow, on
the signed-off slice's final database, views and extraction), with each level's extraction:

.. code-block:: text

   FAIL flat_timing func SS: setup WNS -62.4 ps
   PASS flat_timing func SS: hold WNS 11.6 ps
   PASS flat_timing func FF: setup WNS 133.4 ps
   FAIL flat_timing func FF: hold WNS -18.2 ps
   PASS flat_timing shift SS: setup WNS 862.7 ps
   PASS flat_timing shift SS: hold WNS 2.6 ps
   PASS flat_timing shift FF: setup WNS 902.4 ps
   FAIL flat_timing shift FF: hold WNS -18.2 ps

Worst slack on the slices' ports in func (ps):

====================  =======  =======  =======  =======
figure                slice 0  slice 1  slice 2  slice 3
====================  =======  =======  =======  =======
input setup, SS       +47.2    +8.1     -3.0     +26.5
output hold, SS       +11.6    +52.5    +32.5    +64.0
output hold, FF       -18.2    +15.7    -5.5     +19.5
input hold, FF        +63.8    +62.4    +55.5    +48.0
====================  =======  =======  =======  =======

Setup at SS misses on the top's own u_result_arb.job_bound registers, the same path as the top's
sign-off run (runs/lce_top_route.rst gives its cause). Hold at FF misses on slice 0's table read data
into lane 0's spine stage (u_slice0/u_cfg.cfg_rdata[7] into lanes[0].u_spine_stage.cfg_rdata[7],
-18.2 ps, in both modes) and on slice 2's (-5.5 ps): the spine stage register's clock reaches it at
320.7 ps through a leaf buffer of 54.0 ps, where the slice launches at 232.9 ps. The top's own timing
on the slice's FF view meets hold there, so only flat timing shows it. Slice 2's inputs miss setup at
SS by 3.0 ps in flat timing (run 22: 13.9 ps).

.. code-block:: text

   PASS tap_spread_ps: 8.2 ps, at most 20 ps (u_slice0 184.9, u_slice1 184.8, u_slice2 193.0, u_slice3 192.9)
   FAIL core_skew_ps: 412.1 ps over 36701 registers (12497 top, 6051 in each slice), at most 100 ps, earliest 112.2 at u_clock_reset.divider$_SDFF_PP0_/CLK, latest 524.4 at lanes[0].u_spine_stage.slice_feed_data[36]$_DFF_P_/CLK
   PASS insertion_delay_ps clk: latest 524.4 ps, mean 459.2 ps, at most 595 ps
   PASS insertion_delay_ps clk_axi: latest 149.6 ps from u_clock_reset.u_clock_mux.u_mux/Y over 97 registers (485.2 ps from clk), at most 420 ps
   PASS hold_buffer_share lce_top: 7.11% of 9788.5 um2 of cells (6970 buffers, 696.2 um2, BUFx2_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL), under 10%
   PASS slvt_share lce_top: 6.85% of 63355 cells (LVT 19743, RVT 39271, SLVT 4341), at most 32%
   PASS channel_width_um spine, south row: 12.00 um, at most 12 um
   PASS channel_width_um spine, north row: 12.00 um, at most 12 um
   PASS channel_width_um between rows, west: 4.01 um, at most 12 um
   PASS channel_width_um between rows, east: 4.01 um, at most 12 um

Core skew still counts the divider register, clocked early by design, at 112.2 ps.
