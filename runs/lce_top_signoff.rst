Top: first complete sign-off run
================================

The top of run 14 (commit 7c8fa48: the global route and its repair of runs/lce_top_route.rst, the
detailed route stopped after ten iterations with 5,737 violations, then ``make top-final
TOP_ROUTE_ITERATIONS=10``) went through a complete ``signoff run signoff/lce_top.toml -j 10 --record``
in both modes at SS, TT and FF, with the routed slice's views and GDS. The pending list was the one
written before the top was routed, so twelve items that now pass show as failing only because their
pending rows were still there (``nothing fails under the pending row``); those rows are removed for
the next run.

Its verdict (10 cores, about 25 minutes, the DRC deck's 250 windows the longest part):

.. code-block:: text

   SIGNOFF FAIL lce_top (not signed off): 7 passed; failed: gatesim, equiv, placement, macros, grid,
   antenna, power, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, structure,
   crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
   rebuilt, faults

Every item in the failed list fails only on its stale pending row, ``record`` included (the run wrote
its 19 figures to runs/signoff.csv and compared none). Items that pass, or fail only on a stale pending
row: lock, size, design, bench, coverage, mutants,
placement, grid, macros, antenna, parasitics, corners, equiv, gatesim, exceptions, constrained, sdc and
power. The finish stage counted 804,040 signal vias in the GDS, and the final netlist has 64,701 cells
(7.03% hold buffers, 7.38% SLVT).

The items that miss, with the tool's own lines (shortened):

.. code-block:: text

   OPEN  routing      4 of 43 items passed
         fail rules/Cut_Short/V2: 33 ... _03125_ and net9671 at 158.337 228.105 um ...
         fail rules/Lef58EolKeepOut/M3: 693 ... VDD and _03157_ at 156.019 220.566 um ...
         fail rules/Lef58EolKeepOut/M4: 763 ... VDD and _06086_ at 155.995 128.781 um ...
   OPEN  lvs          6 of 7 items passed
         fail shorts: 147 shorts: VDD to VSS to _01113_ to _03114_, ...
   OPEN  slack        26 of 36 items passed
         fail setup/func/SS: -0.13559 ns (at least 0), u_result_arb.last_taken[0]$_SDFFE_PP1P_/QN to
              u_result_arb.job_bound[16]$_DFFE_PP_/D; 173 of 26398 endpoints miss, by 6.206 ns in all
         fail hold/func/SS: -0.079322 ns (at least 0), scan_in[10] to u_ctrl.s_axil_awready$_SDFFE_PP0P_/SI;
              12 of 26396 endpoints miss
         fail hold/func/FF: -0.031654 ns (at least 0), scan_in[10] to u_ctrl.s_axil_awready$_SDFFE_PP0P_/SI;
              89 of 26396 endpoints miss
         fail output_hold/shift/SS: -0.11016 ns (at least 0), clk to s_axil_aclk; 1 of 200 endpoints miss
         fail hold/shift/FF: -0.021622 ns (at least 0), u_ctrl.access_data[31]$_DFFE_PP_/QN to
              u_ctrl.cfg_wdata[31]$_DFFE_PP_/D; 82 of 39124 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 691 pins over; worst _59998_/B 0.5391 ns (at most 0.32)
         fail slew/func/TT: 255 pins over; worst _59998_/B 0.5351 ns (at most 0.32)
         fail slew/func/FF: 305 pins over; worst _59998_/B 0.5338 ns (at most 0.32)
   OPEN  clocks       11 of 13 items passed
         fail slew/func/TT: 98.286 ps (at most 60), u_line_in.head_beat[16]$_DFF_P_/CLK; 67 of 12504 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.8562 % (at most 2), 24.3 mV at u_slice2 (76.196, 305.076)
         fail drop/VSS: 4.1341 % (at most 2), 26 mV at u_slice1 (240.476, 185.508)
   OPEN  structure    5 of 7 items passed
         fail constant_output: 1 constant outputs not listed ...: m_axis_tkeep[0]
         fail unread_input: 4 unread inputs not listed ...: s_axil_araddr[0], s_axil_araddr[1],
              s_axil_awaddr[0], s_axil_awaddr[1]
   OPEN  drc          3 of 23 items passed
         fail rule/M4.S.2: 232 of 'Min. horizontal spacing between M4 : 40nm' at (62.09, 96.06) ...
         fail rule/M5.S.2: 140 ...
         fail rule/M6.W.2: 142 ...
         note: the deck ran on 250 of the die's 1248 windows; --seed draws others
   OPEN  rtl          4 of 6 items passed
         fail outputs: 4 of 190 outputs differ from the RTL: s_axil_wready, m_axis_tkeep[0],
              s_axil_rresp[0], s_axil_rresp[1]
         fail registers: 3076 of 12663 registers' next states differ from the RTL: ...
   OPEN  levels       0 of 1 items passed
         fail lce_slice: build/signoff/lce_slice/report.json says OPEN
   OPEN  crossings    4 of 5 items passed
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
              u_clock_reset.u_core_sync.stage1 (clk), s_axil_aresetn (asynchronous) to
              u_clock_reset.u_axi_sync.stage1 (clk)

The routing and LVS misses are the detailed route's unresolved violations, in the spine beside slice 0
and at the field map SRAM's channel mouth (runs/lce_top_route.rst). The global route's estimate had 45
pins over the slew limit where the extraction has 691; the detours of the stopped route are the first
suspect and were not checked. The setup miss is the arbiter's select path that the global route's
repair had mended on estimates (-235.0 ps before it). The structure and crossings misses are by design
(lane 0 of a record beat is always kept, the control registers are words, and the reset inputs reach
their synchronizers in both modes); the configuration now lists them with their reasons, and
``signoff run --only structure`` and ``--only crossings`` on the same netlist then pass both, so their
pending rows are removed too. The whole run has not been repeated. The IR drop was not looked into. The rtl item's four outputs are RTL registers that synthesis
replaced by constants or merged (equivalence between the synthesized and the final netlist passes);
why 3,076 registers' next states then differ was not looked into. The run's main figures: 166.81 mW,
704,650 um of wire, 65,923 timed endpoints.

Project checks on the same database
-----------------------------------

``make targets-top`` (tap spread, core skew, insertion delay, hold buffers, SLVT, channels), on the
final database and extraction of run 14, commit 9bf5b8e for the hold buffer script:

.. code-block:: text

   PASS tap_spread_ps: 13.6 ps, at most 20 ps (u_slice0 180.2, u_slice1 181.4, u_slice2 193.8, u_slice3 193.5)
   FAIL core_skew_ps: 390.7 ps over 36703 registers (12499 top, 6051 in each slice), at most 100 ps,
        earliest 160.5 at u_clock_reset.divider$_SDFF_PP0_/CLK, latest 551.2 at
        u_extract.u_field_range.held_bound[137]$_DFF_P_/CLK
   PASS insertion_delay_ps clk: latest 551.2 ps, mean 462.0 ps, at most 595 ps
   PASS insertion_delay_ps clk_axi: latest 133.4 ps from u_clock_reset.u_clock_mux.u_mux/Y over 99
        registers (510.5 ps from clk), at most 420 ps
   PASS hold_buffer_share lce_top: 7.03% of 10156.1 um2 of cells (6991 buffers, 713.5 um2), under 10%
   PASS slvt_share lce_top: 7.38% of 64701 cells (LVT 20997, RVT 38930, SLVT 4774), at most 32%
   PASS channel_width_um spine, south row: 12.00 um, at most 12 um
   PASS channel_width_um between rows, west: 4.01 um, at most 12 um

The hold buffer script had stopped on the top's first hold cell, an HB4xp67 delay cell, which the
top's hold repair has been allowed since commit 4c75dd7; it now counts the kit's delay cells with the
buffers. ``make targets-top-bad`` still fails on its bad database for every script.

``make flat-timing`` (both levels' final netlists, each slice copy with the slice's extraction, OCV,
one OpenSTA session a mode and corner):

=========  ==============  ==============
session    setup WNS       hold WNS
=========  ==============  ==============
func SS    -135.6 ps       -92.7 ps
func FF    +144.7 ps       -54.8 ps
shift SS   +818.4 ps       -94.8 ps
shift FF   +881.3 ps       -69.1 ps
=========  ==============  ==============

At the slices' ports, func SS: slice 0's outputs miss hold by 53.4 ps and slice 1's by 66.7 ps, slice
2's by 7.0 ps, while slice 3's meet it by 3.6 ps; slice 1's inputs miss setup by 7.5 ps and slice 2's
by 20.2 ps. The south slices' taps arrive 12 to 13 ps before the north ones' (180.2 and 181.4 ps
against 193.8 and 193.5 ps). These are the figures that the slice's port rebudget is to start from;
the rebudget itself has not been made.

Run 18
------

The top of run 18 (commits e9af20a to 6c3b9de, runs/lce_top_route.rst) went through a complete
``signoff run signoff/lce_top.toml -j 12`` without ``--record``, on the views and GDS of the slice's
second ECO (about 30 minutes):

.. code-block:: text

   SIGNOFF FAIL lce_top (not signed off): 20 passed; failed: rtl, ir, record; open: routing, drc,
   lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``rtl`` and ``ir`` fail only on their stale pending rows (the comparison with the RTL passes, and the
static drop reads 1.37% with the grid of commit c55a0d3), and those rows are removed. ``record`` fails
because runs/signoff.csv holds run 14's figures. The items that miss, shortened:

.. code-block:: text

   fail setup/func/SS: -0.11134 ns, u_ctrl.slice_select[1]$_SDFFE_PP0P_/QN to
        u_ctrl.response_data[30]$_DFFE_PP_/D; 13 of 26312 endpoints miss
   fail output_hold/func/SS: -0.043335 ns, u_ctrl.s_axil_rdata[0]$_DFFE_PP_/QN to s_axil_rdata[0];
        35 of 199 endpoints miss
   fail hold/func/FF: -0.010674 ns, lanes[3].u_spine_stage.result_valid$_SDFFE_PP0P_/QN to
        u_result_arb.result_ready[2]$_SDFFE_PP0P_/D; 17 of 26310 endpoints miss
   fail hold/shift/SS: -0.025205 ns, s_axil_wdata[13] to u_ctrl.access_data[13]$_DFFE_PP_/D;
        24 of 38995 endpoints miss
   fail slew/func/SS: 26 pins over; worst u_record_out.high_word[37]$_DFF_P_/D 0.7034 ns
   fail slew/func/TT (clocks): 74.407 ps (at most 60), 40 of 12461 pins over
   fail shorts: 92 shorts
   fail lce_slice: no run of its own has judged this GDS

The power estimate reads 39.9 mW (25.0 mW of it in the SRAMs' typical views), against 166.8 mW on
run 14. The reason for that difference was not checked. Every timing and power figure here rests on the SRAMs' typical-only views and is an
estimate.

With the two stale rows removed, the same database went through ``signoff run signoff/lce_top.toml
-j 10 --record``, which wrote runs/signoff.csv anew (about 35 minutes):

.. code-block:: text

   SIGNOFF OPEN lce_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Run 22: the first clean route to GDS since the machine's replacement
---------------------------------------------------------------------

Run 22 (commit 3c2b426, runs/lce_top_route.rst) went through its FF hold ECO, whose route took the
func ECO's 314 markers to **0** in seven iterations (3,793, 195, 111, 11, 5, 5, 0; 31 minutes), and
its finish stage, which merged the slice finished from its detailed route (commit 02968df) into the
GDS. ``signoff run signoff/lce_top.toml -j 8 --record`` on it, from a checkout of commit 1734f91
(about 35 minutes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 166 s
         fail slew/func/SS: 16 pins over; worst _51560_/A 0.3316 ns (at most 0.32), _51556_/A 0.3316 ns (at most 0.32)
         fail slew/func/FF: 20 pins over; worst _51560_/A 0.3506 ns (at most 0.32), _51556_/A 0.3506 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 168 s
         fail setup/func/SS: -0.028422 ns (at least 0), u_line_buffer.u_bank0.u_ram/rd_out[63] to lanes[3].u_feeder.beat_data[63]$_DFF_P_/D; 6 of 26388 endpoints miss, by 0.08209 ns in all
         fail output_hold/func/SS: -0.023614 ns (at least 0), u_ctrl.s_axil_bresp[1]$_DFFE_PP_/QN to s_axil_bresp[1]; 18 of 199 endpoints miss, by 0.1676 ns in all
         fail output_hold/func/TT: -0.014145 ns (at least 0), u_ctrl.s_axil_bresp[1]$_DFFE_PP_/QN to s_axil_bresp[1]; 16 of 199 endpoints miss, by 0.08535 ns in all
         fail output_hold/func/FF: -0.0098 ns (at least 0), u_ctrl.s_axil_rdata[4]$_SDFFCE_PP0P_/QN to s_axil_rdata[4]; 15 of 199 endpoints miss, by 0.04745 ns in all
         fail hold/shift/SS: -0.008127 ns (at least 0), s_axil_bready to u_ctrl.s_axil_bvalid$_SDFFE_PP0P_/D; 2 of 39109 endpoints miss, by 0.01438 ns in all
   FAIL  clocks       13 of 14 items passed, 413 s
         fail pending/*: nothing fails under the pending row lce_top:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 542 s
         fail pending/*: nothing fails under the pending row lce_top:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 555 s
         fail pending/*: nothing fails under the pending row lce_top:lvs: remove the row
   OPEN  drc          3 of 5 items passed, 1921 s
         fail rule/M6.W.2: 564 of 'Max. vertical width of M6 : 640nm' at (167.04, 197.64) in lce_top, (167.04, 203.04) in lce_top, (167.04, 186.84) in lce_top and 561 more; stock blocks have none
         fail rule/V6.S.1-2-3: 33908 of 'Min. spacing between V6 : 45nm' at (167.04, 202.81) in lce_top, (167.04, 202.61) in lce_top, (167.07, 202.58) in lce_top and 33905 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   OPEN  levels       0 of 1 items passed, 0 s
         fail lce_slice: build/signoff/lce_slice/report.json says FAIL
   figures: ... synth_cells=51201 cell_area_um2=9714.7 wire_length_um=5.8765e+05 power_mw=166.64
   period_ns=0.9434 setup_slack_ns=-0.028422 hold_slack_ns=-0.023614 timed_endpoints=65898
   exceptions=9 excepted_endpoints=84 max_delays_ns=0.9434 multicycles=3
   SIGNOFF FAIL lce_top (not signed off): 22 passed; failed: routing, lvs, clocks; open: drc, slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

(The TT and shift slew lines, the same pins, are left out here.) Routing, LVS and clocks fail only on
their pending rows: the route has no violation and no short, and the clock slew at TT that run 18
missed on 40 pins now passes, with the leaf buffers beside their registers. Those rows and the
insertion delay row (525.8 ps against 595 ps, runs/targets.rst) are removed. Slack misses by 28.4 ps
of setup at SS on six line buffer read paths and by up to 23.6 ps of output hold on the AXI4-Lite
outputs, where run 18 missed by 111.3 and 43.3 ps. The DRC deck fails M6.W.2 564 times and V6
spacing 33,908 times at one place in the spine, x = 167.04 um, y = 187 to 203 um; run 18's 581
M6.W.2 markers had been taken for the trunk's double-width wires, but run 22's trunk has the default
width and the markers stand at the same x, so that cause was wrong, and the real one is not yet
traced. Levels stays open on the slice's own sign-off run. Power reads 166.6 mW (estimate, typical-only
SRAM views). runs/signoff.csv holds this run's figures.

With the rows updated, ``signoff run --only routing,lvs,clocks,slack,electrical,levels`` on the same
database, with its own output folder, read routing, LVS and clocks PASS and slack, electrical and
levels OPEN under their rows. The levels item reads the slice's recorded run, which said FAIL
because of the slice's stale routing row at the time; that run was not repeated.

Run 23
------

``signoff run signoff/lce_top.toml -j 6 --record --out build/signoff/lce_top`` on run 23's final
database and GDS (checkout at commit a526d03, in the build folder that holds the slice finished from
its route, commit 02968df, as for run 22), with run 22's pending rows:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 350 s
         fail pending/*: nothing fails under the pending row lce_top:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 353 s
         fail setup/func/SS: -0.11747 ns (at least 0), m_axis_tready to u_record_out.m_axis_tdata[22]$_DFFE_PP_/D; 118 of 26388 endpoints miss, by 5.156 ns in all
   PASS  lvs          7 of 7 items passed, 582 s
   FAIL  clocks       11 of 13 items passed, 643 s
         fail slew/func/TT: 90.639 ps (at most 60), u_extract.u_field_range.held_bound[20]$_DFF_P_/CLK; 2 of 12499 pins over
         fail slew/shift/TT: 90.639 ps (at most 60), u_extract.u_field_range.held_bound[20]$_DFF_P_/CLK; 2 of 12499 pins over
   PASS  routing      6 of 6 items passed, 648 s
   PASS  gatesim      16 of 16 items passed, 673 s
   PASS  ir           2 of 2 items passed, 1026 s
   FAIL  drc          3 of 4 items passed, 2627 s
         fail pending/*: nothing fails under the pending row lce_top:drc: remove the row
         note: the deck ran on 256 of the die's 1280 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
         fail lce_slice: build/signoff/lce_slice/report.json says FAIL
   figures: ... synth_cells=51201 cell_area_um2=9773.5 wire_length_um=5.9987e+05 power_mw=166.94
   period_ns=0.9434 setup_slack_ns=-0.11747 hold_slack_ns=0.00376 timed_endpoints=65898
   exceptions=9 excepted_endpoints=84 max_delays_ns=0.9434 multicycles=3
   SIGNOFF FAIL lce_top (not signed off): 24 passed; failed: drc, clocks, electrical; open: slack,
   levels; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck passes on the windows drawn: the slice power stacks at a 78 nm cut pitch and seven rows
removed the 33,908 V6 spacing and 564 M6 width markers of run 22, whose cause had been read wrongly as
the spine's wires (they stood over slices 0 and 1; see runs/lce_top_route.rst). Electrical passes:
the far-load buffers took the spine net's slew within the limit at every corner. Hold passes in both
modes at SS, TT and FF (+3.8 ps at worst), with the AXI4-Lite outputs that missed by 23.6 ps and the
shift inputs that missed by 8.1 ps now repaired in the ECO sessions. The ``lce_top:drc`` and
``lce_top:electrical`` rows are removed.

What is open: setup at SS on 118 endpoints from ``m_axis_tready`` into the record output (-117.5 ps;
the path, and why the func ECO read -43.6 ps on it, are described in runs/lce_top_route.rst and
signoff/pending), clock slew at TT on two pins (new; run 22 met it), and levels, since the GDS merged
here is the slice's before its ECO stages. The levels item read this build folder's slice run, the
one recorded for commit 02968df. Power reads 166.9 mW (estimate, typical-only SRAM views).
runs/signoff.csv holds this run's figures.

With the rows updated (``lce_top:drc`` and ``lce_top:electrical`` removed, ``lce_top:clocks`` added,
``lce_top:slack`` and ``lce_top:levels`` rewritten), ``signoff run --only
clocks,electrical,slack,levels`` on the same database, with its own output folder, read electrical
PASS and slack, clocks and levels OPEN under their rows. The DRC deck was not run again.

Run 26: the top on the current RTL and the signed-off slice
-----------------------------------------------------------

``signoff run signoff/lce_top.toml -j 10 --record --out build/signoff/lce_top`` on run 26's final
database (commit 0609ce0's flow; the RTL of commit 0dd3f0b; the slice's final database, GDS and
views from its rebuild on the checkout of commit 993945e), in 34 minutes:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 174 s
         fail setup/func/SS: -0.062428 ns (at least 0), u_result_arb.last_taken[0]$_SDFFE_PP1P_/QN to
         u_result_arb.job_bound[48]$_DFFE_PP_/D; 37 of 26394 endpoints miss, by 0.9036 ns in all
   OPEN  clocks       11 of 13 items passed, 417 s
         fail slew/func/TT: 65.032 ps (at most 60), lanes[3].u_feeder.feed_valid$_SDFF_PP0_/CLK;
         1 of 12502 pins over
         fail slew/shift/TT: (the same pin)
   PASS  rtl          7 of 7 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1705 s
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/lce_slice: nothing fails under the pending row lce_top:levels:lce_slice: remove
         the row
   figures: ... synth_cells=51287 cell_area_um2=9788.5 wire_length_um=5.8426e+05 power_mw=167.19
   period_ns=0.9434 setup_slack_ns=-0.062428 hold_slack_ns=0.008787 timed_endpoints=65913
   exceptions=11 excepted_endpoints=96 max_delays_ns=0.9434 multicycles=3
   SIGNOFF FAIL lce_top (not signed off): 26 passed; failed: levels; open: slack, clocks; not
   applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, the
comparison with the RTL, structure, crossings, placement, macros, grid, routing, power, IR drop, LVS,
the DRC deck on the windows drawn, corners, parasitics, electrical, sdc, constrained, exceptions and
goals. Levels now passes: the top merges the signed-off slice's GDS, so the ``lce_top:levels`` row is
removed. Hold passes in both modes at SS, TT and FF (+8.8 ps at worst). The comparison with the RTL,
which the sign-off run of run 25's trial had failed, passes. Power reads 167.2 mW (estimate,
typical-only SRAM views). runs/signoff.csv holds this run's figures.

What is open: setup at SS on 37 endpoints of u_result_arb.job_bound (-62.4 ps; the path, and why
the second SS ECO session read +34.5 ps on it, are in runs/lce_top_route.rst), and clock slew at TT
on one register's clock pin (65.0 ps against 60 ps; the tree builder hung lanes[3].u_feeder.feed_valid
directly on the north tree's net clknet_3_4_0_clk_north, whose BUFx12 drives six leaf buffers and the
register over a 117 um span). The pending rows for slack and clocks are rewritten for run 26.

With the ``lce_top:levels`` row removed and the slack and clocks rows rewritten, a second complete
run on the same database (``signoff run signoff/lce_top.toml -j 12 --out build/signoff/lce_top_open``,
without ``--record``, 29 minutes) read:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN lce_top (not signed off): 28 passed; open: slack, clocks; not applicable: frozen,
   antenna, rebuilt, faults
