# Amagasaki-LCE

Amagasaki-LCE is the multi-template log classifier of a log-analytics ingest chip. Log lines of up to
1,024 bytes arrive on a 64-bit AXI4-Stream port and are stored in a 16 KB line buffer. The top deals
them to four identical match slices, each of which steps a DFA of up to 512 states over twelve
interleaved lines at one byte a cycle. The top then cuts the matched template's fields out of the line
buffer and sends them as a record on a 128-bit AXI4-Stream port. Tables are loaded over a 32-bit
AXI4-Lite port at half the core clock. The design targets ASAP7 at 1.06 GHz (943.4 ps), with the four
slices as hardened blocks around a top level, and 19 SRAMs in all.

![Placed top level, with the four slices as macros](runs/lce_top_place.png)

The design is **not signed off** as a whole: the slice is, the top is not yet. The top's last run,
run 26 (commit 0609ce0's flow, the RTL of commit 0dd3f0b, the signed-off slice's views and GDS), went
to GDS and through complete `signoff run`s. The second reads **SIGNOFF OPEN lce_top**: 28 checks
pass, among them the comparison with the RTL, gatesim, equivalence, LVS, routing, the DRC deck, IR
drop, levels and hold in both modes at SS, TT and FF; setup misses by 62.4 ps at SS on 37 endpoints
of the result arbiter, and one register's clock pin has 65.0 ps of slew at TT against 60 ps, both
standing in signoff/pending. The first read SIGNOFF FAIL only on the levels row of signoff/pending,
under which nothing failed any more, and that row is removed (runs/lce_top_signoff.rst,
runs/lce_top_route.rst).

- **The slice is signed off**: its sign-off run gives **SIGNOFF PASS lce_slice**, 27 checks passed,
  +15.7 ps setup and +8.3 ps hold over both modes and SS, TT and FF (checkout committed as c6fd9b2;
  runs/lce_slice_signoff.rst). It was routed without a violation and taken through four ECO stages on
  its routed database. Its RTL has not changed since. Built again from synthesis on a new machine
  (`make THREADS=8 slice-final slice-final-views`, checkout of commit 993945e), every stage gave the
  same figures, and its sign-off run gave SIGNOFF PASS again with the same slack.
- **The control port after a reset of both domains** (commit 0dd3f0b). Its ready and valid outputs
  are held at 0 by the clk-side control reset register, from the reset's entry until the port opens,
  so no stale or power-up response is offered on the first s_axil_aclk edge after the divider
  restarts. Every clk register that clk_axi's registers read (the control reset, the response toggle,
  the core reset bit of STATUS) changes only on clk edges at which clk_axi does not rise, so RTL
  simulation takes each value on the hardware's edge. The bench runs `restarts`, `restarts_ready`,
  `pulses` and nine power-up runs with the port's flops at 1, the bench with a balanced model of
  clk_axi (`make bench-balanced`) and the reset simulation, which judges the port from the third clk
  edge, all fail on the RTL before the change (commit 80bd89b) and pass on it
  (runs/verification.rst). The flow's hold exceptions toward clk_axi name the clocks at both ends, so
  hold inside the AXI domain is repaired in the flow.
- **Run 23** (commits 37c7358 to a526d03, RTL of 80bd89b), the top's sign-off before run 26: 24 checks
  pass, among them the DRC deck, electrical, hold in every mode and corner, routing, LVS, IR drop and
  gatesim; it misses setup by 117.5 ps at SS on 118 endpoints from m_axis_tready into the record
  output, clock slew at TT on two pins, and levels, since it merges the slice finished without its
  ECOs (runs/lce_top_signoff.rst).
- **The top's flow since run 23**, each change tried on the trial runs 24 and 25, which ran on
  estimated slice views, or on run 26 (runs/lce_top_route.rst):
  - the func ECO gives the nets that repair_design changes the global route's parasitics before its
    setup repair (commit de9adab); the tree stage buffers clock sinks over 100 um from their driver
    (commit d65b1a6), after which run 25's extraction had no register clock pin over 33 ps of slew at
    TT;
  - the scan shift ECO and the func FF session repair hold with buffers alone (commits 907f3bb and
    eb6e784): with delay cells they had put HB4 cells on m_axis_tready's cone and cost it 60 to 150 ps
    of setup at SS;
  - the stages estimate parasitics before they read the SDC, so the ports' budgets take a reference
    register near the mean clock arrival, and the global route's repair ends with a hold session at
    FF alone (commit 19aeb20);
  - a second func session at SS repairs setup on the first's routed extraction (commit eb6e784): on
    run 25 the first session's +50.0 ps read -18.7 ps on its extraction, and the second took it to
    +10.8 ps; run 25's database then met setup and hold in func and shift at SS and FF on its own
    extraction (probes with one corner a session);
  - the func sessions, one corner each, lift the hold exceptions between clk and clk_axi, which also
    covered ports timed against clk (commit b655b5b): a sign-off run of run 25 had read -40.0 ps of
    hold at SS from scan_in[10] into the AXI chain, and run 26's sign-off meets hold everywhere;
  - the global route's repair rounds close the incremental route after their slew repair's
    legalization (commit 0609ce0), where run 26 had twice stopped on RSZ-0074.
- **The rtl comparison.** The sign-off run of run 25's trial failed `rtl` (6,819 registers' next
  states, among others); run alone, the same comparison passed on that trial's database of every
  stage, the final one included, and run 26's complete sign-off run passes it. Why the trial's run
  failed it was not found (runs/lce_top_route.rst).
- **Run 26 through the flow** (runs/lce_top_route.rst): the global route's repair rounds ended at
  +48.7 ps of setup at SS and +5.1 ps of hold at FF, the route gate at +50.6 and +5.1 ps, the
  detailed route without a violation after seven iterations, and all four ECO stages routed without
  a violation (the scan shift ECO after two DRT-1231 stops, each answered by its stage as designed).

This page says which results exist, and which are open.

![Routed top, run 25, before its ECO stages, on views of a rebuilt slice's global route](runs/lce_top_route.png)

![Finished top, run 26, after its ECO stages, with the slices merged](runs/lce_top_final.png)

![Finished slice, rebuilt, after its four ECO stages, signed off](runs/lce_slice_final.png)

## Targets and results

Each figure names the run that made it. The bench figures, coverage and the mutants of the top are from
commit 4ec37b2, on the RTL of commit 0dd3f0b, the last commit that changed the RTL (runs/verification.rst),
the slice's cell count from commit 19826ce and the top's from commit 0dd3f0b, and the layout figures
from the runs recorded in runs/ (the run table there gives each run's stage and figures). The top's
layout figures of runs 22 and 23 are of the RTL before commit 0dd3f0b. The slice's routed figures
come from its rebuild, finished from its fourth ECO and signed off on the checkout committed as
c6fd9b2, and built and signed off again with the same figures on the checkout of commit 993945e. The
top's routed figures come from run 26 (commit 0609ce0's flow on the RTL of commit 0dd3f0b, with the
signed-off slice's views and GDS; records in commit 1f7c51e and after). Routed figures come
from extracted parasitics; the top's other figures are estimates from placement or global-route
parasitics. Every timing, power and IR figure rests on the typical-only SRAM views, so they are
estimates too.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lines of 1 to 511 bytes | at least 3,990 bytes per 1,000 cycles | 3,997 | bench `test=workload` |
| throughput, lines of 1 to 127 bytes | at least 3,990 bytes per 1,000 cycles | 4,001 (estimate within about ±6) | bench `test=short` |
| bench runs on RTL | all pass | 20 of 20 pass (the 11 that sign-off runs among them), and 17 of 17 with the balanced model of clk_axi, on the RTL of commit 0dd3f0b | `make bench`, `make bench-balanced` on commit 4ec37b2 |
| line and branch coverage | 90% at each level | 100% and 100% at both levels (top: 1,444 lines, 656 branches) | top: `signoff run --only coverage` on commit 4ec37b2; slice: runs/verification.rst |
| mutants caught, top | 85% of 30 and 70% of 20 | 30 of 30 and 18 of 20 (survivors in the page pool's link write and a slice's credit reset, as before) | `signoff run --only mutants` on commit 4ec37b2 |
| mutants caught, slice | 85% of 30 and 70% of 20 | 28 of 30 and 18 of 20 | runs/verification.rst |
| no unknown control output after reset | none | none from the third clk edge, in three reset orders, and the control port's ready and valid outputs 0 until its reset ends, synthesized netlists of commit 0dd3f0b | `make reset-sim`, runs/verification.rst |
| scan shift through every chain | all chains | 11 of 11 chains shift, with the stitched slices inside | `make top-scan-shift` on run 13's stitch with the routed slice's netlist, commit 8320b42; runs/lce_top_scan.rst |
| cells, slice (synthesis) | 24,000 planned, size check 72,000 | 20,382 (18,996 logic cells) | runs/first_synthesis.rst |
| cells, top (synthesis) | 16,000 planned, size check 48,000 | 51,294 at commit 0dd3f0b (51,156 at commit 115776f), passes the size check | synthesis report of run 24; runs/lce_top_descriptor_read.rst |
| setup and hold, slice, after global route | met | +19.3 ps setup at SS, +9.9 ps hold at FF, no overflow (estimate), with the rebudgeted output holds | runs/lce_slice_route.rst, commit 992d0ea |
| placed setup WNS at SS, top | no worse than -47 ps | +24.5 ps (estimate, ideal clocks) | runs/lce_top_route.rst, run 7, commit 115776f |
| setup and hold, top, after the tree and its repair | met | -22.6 ps setup at SS (s_axis_tvalid into a clock gate), +7.7 ps hold at SS, +3.6 ps at FF, on the routed slice's views (estimate) | runs/lce_top_route.rst, run 13, commit b547e4e |
| setup and hold, top, after the global route's repair | met | -2.8 ps setup at SS (s_axis_tvalid into a clock gate), +13.3 ps hold at SS, +4.8 ps at FF (estimate) | runs/lce_top_route.rst, run 14, commit e8a1249 |
| setup and hold, routed, both modes, SS and FF | met | slice: +15.7 ps setup, +8.3 ps hold over all modes and corners (signed off); top: hold met in both modes at SS, TT and FF (+8.8 ps); setup -62.4 ps at SS on 37 endpoints of u_result_arb.job_bound | slice sign-off on the checkouts of c6fd9b2 and 993945e (runs/lce_slice_signoff.rst); top sign-off on run 26 (runs/lce_top_signoff.rst) |
| flat timing over both levels, SS and FF, both modes | met | setup -62.4 ps (func SS, the top's job_bound paths); hold -18.2 ps at FF in both modes from slice 0's table read data into lane 0's spine stage (slice 2: -5.5 ps); hold at SS met (+11.6 ps func, +2.6 ps shift); slice 2's inputs -3.0 ps setup at SS | `make flat-timing` on run 26, runs/targets.rst |
| hold buffers, slice | under 10% of cell area | 9.04% routed, after the four ECO stages | `make targets-slice` on the signed-off slice (c6fd9b2, and its rebuild on 993945e), runs/targets.rst |
| hold buffers, top | under 10% of cell area | 7.11% routed | `make targets-top` on run 26 |
| SLVT share | at most 32% of cells | slice 5.51% routed (c6fd9b2), top 6.85% routed (run 26) | `make targets-slice`, `make targets-top` |
| slice utilization and aspect | near 54%, 1.3 to 1 | 59.3% routed, 1.30 | `make targets-slice` on the signed-off slice (c6fd9b2, and its rebuild on 993945e), runs/targets.rst |
| channels between slices | at most 12 um | 12.00 um spine, 4.01 um between rows | `make targets-top` on run 26, runs/targets.rst |
| tap spread at the four slices | 20 ps | 8.2 ps on extracted parasitics (184.8 to 193.0 ps at SS) | `make targets-top` on run 26 |
| core skew over both levels | 100 ps | 412.1 ps over 36,701 registers: the divider register, clocked early by design, at 112.2 ps, the latest at 524.4 ps in lane 0's spine stage (open) | `make targets-top` on run 26 |
| insertion delay | 595 ps clk, 420 ps clk_axi | clk latest 524.4 ps (mean 459.2 ps); clk_axi 149.6 ps from its mux | `make targets-top` on run 26 |
| static IR drop | 1.0% slice, 2.0% top | slice and top pass (estimates) | slice sign-off on c6fd9b2; top sign-off on run 26 |
| DRC, LVS, antennas | clean | slice and top: routing, LVS and the DRC deck (on the windows that the tool draws) pass, no antenna violation in the flow's check | slice sign-off on c6fd9b2; top sign-off on run 26 (runs/lce_top_signoff.rst) |

## What is closed and what is open

Closed (each item names the runs that showed it; the databases made before the machine's
replacement are lost):

- The specification, the interface description and the design review (doc/).
- The reference model, its vectors and the self-checking testbench, with all twenty runs passing on
  the RTL, both throughput goals met, and 100% line and branch coverage at both levels.
- The control port after a reset of both domains (commit 0dd3f0b, tests in commits 492f915 and
  4ec37b2): the port's ready and valid outputs are held at 0 from the control reset's entry until
  the port opens, the first s_axil_aclk edge after a restart included, and clk values reach clk_axi
  on the hardware's edge in simulation too (runs/verification.rst). The documents state the reset
  inputs' minimum low times and when the divider stops.
- The top on the current RTL to GDS and a complete sign-off run (run 26): every check but slack
  and clocks passes, among them the comparison with the RTL, gatesim, equivalence, LVS, routing,
  the DRC deck, IR drop, power, electrical, hold in both modes at every corner, and levels, now that
  the top merges the signed-off slice's GDS (runs/lce_top_signoff.rst).
- The global route's repair rounds: they close the incremental route after their slew repair's
  legalization, so that the timing repair's undo no longer meets routes that miss moved pins
  (commit 0609ce0; run 26's rounds ran without a stop).
- The RTL of both levels, with twelve line contexts per slice. The top's cell count passes the size
  check (51,287 cells at commit 4ec37b2). Commit 0dd3f0b is proposed for RTL freeze; it changed only
  lce_clock_reset, lce_ctrl and lce_top, and the bench, coverage and mutants pass on it (commit
  4ec37b2). Before it, commit 59d884f had been proposed: its assertion for the slice_select multicycle
  path (commit c5d575c) waits for the control reset, commit 943e315 keeps the field map's access
  registers apart from the spine stages' copies, and commit 3d86282 tied the record output's tkeep
  bit 0 and kept the top's state encodings for sign-off's comparison with the RTL; none of those
  changed function.
- Constraints of both levels in both modes, the four-state reset simulation, and the flow through
  placement of both levels on the designed floorplan, with the slices' pins and every SRAM's pin column
  on the routing tracks.
- Scan at both levels: the slice's two chains (3,026 and 3,025 flops) and the top's own three (6,200
  and 6,200 flops in the core domain, 99 in the AXI domain, five lockup latches), all eleven shifted in
  a netlist simulation that fails on a broken chain.
- The slice, rebuilt, through a detailed route without a violation, fill, extraction and GDS, with its
  views for the top written one corner a run, and a complete sign-off run (commit 02968df, finished
  from the route): 24 checks pass, among them routing, LVS, the DRC deck, slack in both modes at SS,
  TT and FF on extracted parasitics, gate-level simulation, equivalence, power and IR drop; clocks
  and electrical failed there, and the ECO stages below took both (runs/lce_slice_route.rst,
  runs/lce_slice_signoff.rst). The first layout's sign-off runs are recorded there too (commit
  3ab4c60).
- The slice's sign-off: the rebuilt slice after four ECO stages on its routed database passes every
  check of its complete sign-off run (SIGNOFF PASS, 27 checks, checkouts of c6fd9b2 and, built
  again from synthesis, of 993945e;
  runs/lce_slice_signoff.rst).
- ECO routes that stop with DRT-1231 at a pin of an untouched net: the stage fails, names the nets,
  and make runs it again from its input with those nets routed from the start (commit 37c7358). The
  slice's second and third ECOs and all of run 23's routed clean that way or without a stop.
- The deck's V6 spacing and M6 width markers of run 22 (33,908 and 564): the slice grid's M5 to M8
  stacks, now at a 78 nm cut pitch and at most seven rows; run 23's deck passes on the windows drawn.
- The top's floorplan for the loads of the spine: the north strip's rows in a window on the spine, the
  record output's register stages set out, and the result arbiter's registers set out at first at the
  spine's foot (commits ab93a31, 3feeca0, 523cb1c) and now in the spine below the record pipeline's
  high stage, so that the four result buses no longer cross the foot (commit c3820f2). Placed setup read -141 ps, -9.4 ps and -91 ps in the three
  runs, the last in the arbiter's own selection, and no register of the arbiter or the extractor now
  drags a clock gate's tree up the spine. The record output's low stage has since moved from the
  spine's foot into the band (commit 188992e), and the notch's west face from the spine's centre to its
  east edge, so the whole spine reaches the band (commit 3ab4c60).
- The top's tree and the repair after it within a few tens of picoseconds: run 7 (commit 56c7c48) read
  setup -12.0 ps at SS on one scan input, hold met at SS and FF, 7.3% hold buffers, and run 13 on the
  routed slice's views (commit b547e4e) -22.6 ps at SS, hold met, 6.61% hold buffers, placement
  estimates. The
  AXI ports' hold misses at FF were an artefact of timing SS and FF in one session (+173 ps with FF
  alone), and a delay cell on m_axis_tready had cost its 150 load enables 106 ps of setup.
- The top's scripted H-tree and leaf trees, on the routed slice's views with the four taps 8.2 ps
  apart and clk's mean arrival 434 ps at SS (run 13, placement estimates).
- The top's global route without overflow on the routed slice's views (run 13, commit b547e4e), with
  the result arbiter in the spine and no adjustment on M6 and M7, and its repair within 3 ps of setup
  and with hold met (run 14): a second round in a session of its own, and repair_design with scan_en
  free, which took the pins over the slew limit from 646 to 45.
- The top's structure and crossings items: a constant tkeep bit and four unread address bits, by
  design, and the reset inputs' crossings in shift mode are listed in the top's sign-off configuration
  with their reasons; `signoff run --only structure` and `--only crossings` on run 14's netlist then
  pass both (whole run not repeated).
- A first pass of the top to GDS (run 14, commit 7c8fa48): detailed route stopped after ten
  iterations, fill, extraction, GDS with the slices' layout merged, and a complete `signoff run` of
  the top in both modes, recorded in runs/signoff.csv (runs/lce_top_signoff.rst). Flat timing and the
  top's target scripts ran on its final database.
- On the slice's layout before the machine's replacement, its two ECO stages (`make slice-eco`, `make slice-eco2`), each with
  its parasitics extracted in a session of its own. The second re-hung the port registers behind the
  first's clock buffers, repaired hold and slew, and routed bank 1's read data again under an M5
  blockage. Its sign-off passes slack (+36.6 ps setup at SS, +8.1 ps hold at FF), clocks (port skew
  26.6 ps), electrical and LVS (runs/lce_slice_route.rst).
- Top ECO stages whose repairs run in minutes (runs/lce_top_route.rst, run 18, probes on run 17's
  database up to the ECO's global route). The scan shift ECO balances the test clock mux's leg to
  lce_ctrl's core registers before hold repair, which took run 17's shift hold buffers from 688 to
  35; on run 18 it put in 229. The func ECO loads SS
  alone and repairs setup by sizing, pin swaps and buffer removal without the incremental global
  route (-96.5 to -35.4 ps in 94 s, where run 17's repair stopped after 51 minutes), and every net
  that an ECO changes is checked for a global route before the detailed route.
- The top's run 17 to its detailed route (runs/lce_top_route.rst): placement density back at 0.70 with
  the 1 um halos, which keeps the spine stages' registers in the spine; the tree balanced with SS alone
  loaded, since with both corners in one session the timer mixes them in clk_axi's source latency;
  a global route without overflow, three rounds of repair and a timing gate run one corner a session
  (-14.5 ps setup at SS, hold met); and a detailed route of eleven iterations that ended with 52
  violations and no antenna violation.
- Scripts for the targets that signoff does not measure (tap spread, skew, insertion delay, hold
  buffers, SLVT share, channels, slice utilization and aspect) and flat timing, each seen to fail on a
  bad case, and `make signoff`, which runs everything to GDS and sign-off with one verdict a step.

Open (signoff/pending lists each sign-off item that is not met, with its reason):

- Setup of the top at SS (run 26, -62.4 ps on 37 endpoints of u_result_arb.job_bound, from
  last_taken[0] through its buffer tree to 48 registers). The func ECO's SS sessions repair setup on
  the routed extraction, but time the nets that their setup repair sizes and swaps on the placement
  estimate: on this path that estimate reads +110.2 ps where the extraction reads -62.4 ps, 40 to 50
  ps short on each long net's stage, and the second session's repair read +34.5 ps (run 25: +51.4 ps
  read +10.8 ps). Scaling the estimate's wire resistance for the whole design does not match the
  extraction, keeping the global route as the source stops the repair on guides that no longer
  cover the swapped and resized pins (RSZ-0074), and the session timed on the global route's
  estimate after its repair still reads -9.6 ps; the rest of the difference is not traced. Not yet
  mended (runs/lce_top_route.rst).
- Clock slew at TT on one register's clock pin (run 26, 65.0 ps against 60 ps at
  lanes[3].u_feeder.feed_valid): the tree builder hung the register on an upper net of the north
  tree, 26 um from its BUFx12, whose other loads are six leaf buffers over a 117 um span. The tree
  stage buffers only clock sinks more than 100 um from their driver.
- Flat timing on run 26: func SS setup -62.4 ps (the job_bound paths above); hold at FF -18.2 ps in
  both modes from slice 0's table read data into lane 0's spine stage, and -5.5 ps on slice 2's,
  where the spine stage register's clock comes 88 ps after the slice's launch; the top's timing on the
  slice's FF view meets hold there, so only flat timing shows it (runs/targets.rst). Slice 2's inputs
  miss setup at SS by 3.0 ps (run 22: 13.9 ps).
- Without `TOP_ROUTE_ITERATIONS` the detailed route runs all 64 iterations (runs 20 to 26 used 6;
  run 26 ended clean after seven).
- A rebuilt slice is not always the signed-off build over again: the rebuild beside run 24 left
  fewer violations in its detailed route's first iterations than the signed-off build (10,145 against
  13,459 in the first), and was lost with its machine. The rebuild beside run 25 repeated the
  signed-off build at every stage and in its sign-off (runs/lce_slice_route.rst); the top's final run
  reads it.
- u_ctrl's `slice_select` (clk_axi) into its `response_data` (clk), which missed setup by 111.3 ps on
  run 18, is a multicycle path of two clk cycles (commit c5d575c), with the reason beside the
  exception and an assertion in lce_ctrl. Run 22's worst setup path, the line buffer's bank 0 read
  into lane 3's feeder (-28.4 ps at SS), came from the func ECO's slew buffers, which its setup repair
  judged on placement estimates; run 23's repair aims 30 ps higher, and the path no longer misses.
- Run 18's route gate excused u_slice2/cfg_write (`TOP_ROUTE_GATE_EXCUSED`). Synthesis had merged 38
  of the field map's access registers into lane 2's spine copies, which then drove slice 2's table
  port and the field map SRAM together over 200 um nets (564 ps of slew on cfg_write). Commit 943e315
  keeps them apart; run 22 started from synthesis of the RTL with it and passed its route gate with
  no endpoint excused.
- The global route's repair runs with SS and FF in one session. Run 18 tried rounds at SS, SS and FF
  alone, and a spine buffer on slice pin nets with slew repair on placement trees, and both came out
  worse (-59.1 and -41.4 ps at the gate), so neither was kept. repair_design's rebuffering on the
  global route's trees fails (RSZ-0075) and leaves about 14 nets over the slew limit.
- The H-tree stage does not yet balance the test clock mux's leg; the scan shift ECO does it on the
  routed database.
- `make signoff` has not yet run from a clean checkout in one go: the figures above come from steps
  run one by one (the slice's `make slice-final slice-final-views`, its `signoff run` and `make
  targets-slice`; run 26's `make top-final top-final-image`, started at 6 threads, its repair rounds
  at 8 and the rest at 12, then the top's `signoff run`, `make flat-timing` and `make targets-top`),
  all in the main build folder, which began empty after the machine's replacement.
- The divider register is clocked early by design (112.2 ps at SS on run 26, against a latest core
  register at 524.4 ps), so that clk_axi, a register and a mux later, meets the core tree. The target
  script counts it among the core registers, and its skew target then misses (412.1 ps).
- Hold between clk and clk_axi, and between clk_axi and the forwarded s_axil_aclk at the AXI ports, is
  left out of the flow's multi-corner repair, since with SS and FF loaded the divided clock's FF
  latency carries the SS delays up to the divider (flow/top_corners.tcl). The exceptions name the
  clocks at both ends, so hold inside the AXI domain is repaired (commit 0dd3f0b). The stages' other repairs
  still run with both corners, where the figures of clk_axi's paths and of the ports can be off
  either way (scan_in[10]'s hold read -155.4 ps at FF with both corners and +53.4 ps with FF alone;
  on run 25's first try m_axis_tready into m_axis_tvalid read +29.9 ps and -19.5 ps); the tree
  and the route's gate now run one corner a session, and the global route's repair ends with a
  hold session at FF alone (commit 19aeb20).
  Sign-off times those crossings one corner at a time. Run 23's func ECO sessions, one corner each,
  time the AXI ports' hold and repair it, and its sign-off holds at every port.
- The placement stage's incremental global placement after repair_design does nothing ("all instances
  placed"), so repair's buffers are legalized where repair put them.
- At the top, the second timing-driven pass of global placement stops in OpenSTA's required-time search
  (an index out of range in RequiredCmp::requiredsSave) with the arbiter in the spine, at 6 and at 4
  threads, so the top's placement reweights its nets once (flow/top_place.tcl). The cause in OpenSTA was
  not looked into.
- duplicates lists the stitch-by-location loop of the slice's and the top's scan stitch stages as a
  repeat; folding it reruns the slice from its scan stitch. The worst-slack procedure of the slice's
  global route stage, the top's global route repair stage and the slice's ECO is repeated too, and the
  top's repair sequence stands in both its global route stage and its second round's stage (lines 23
  to 38 and 41 to 57); folding them into the shared corner setup reruns both levels from their clock
  trees. The ECO scripts of both levels repeat the bookkeeping of placements and net pins before
  their edits and the removal of the changed nets' wires; the DRT-1231 handling is shared
  (flow/eco_route.tcl), but the slice's first ECO keeps its own loop, since changing it reruns the
  slice from that stage.
- Four mutants drawn over the slice's modules (two in its end-of-line arbiter, a lost credit and a
  result register's reload) and two at the top (the page pool's link write enable and a slice's credit
  reset) survive the bench. They are judged unobservable at the ports, with the reasoning in
  runs/verification.rst, and both levels pass their mutants check.
- The bench's throughput figures are estimates of bytes stepped, made from the ports. Their error is
  about ±6 per 1,000 cycles on the short-line window, so the short run can read 4,001, above what the
  slices can reach.
- `signoff` measured 49 s of simulation for the bench on a busy machine, over the 40 s it aims at.

## Using the repository

The project needs the installed tools: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `/opt/orfs`, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit.
`build/` holds every result, and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, bench with mutants, the bench against the balanced clock model and on the assertions' bad cases, the reset simulation on the RTL, the slice through placement, the floorplan check and its failing case, and early sign-off of both levels' constraints |
| `make bench` | every bench run with Verilator, outside sign-off |
| `make cases` | checks the model and writes the vectors in tests/cases/ |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid, scan swap and placement of one level |
| `make slice-cts`, `make slice-route`, `make slice-final`, `make slice-final-views` | the slice's clock tree, routing, GDS and views for the top |
| `make top-stitch`, `make top-htree`, `make top-cts`, `make top-grt`, `make top-grt-repair`, `make top-route`, `make top-final` | the top's scan chains, H-tree, repair, global route and its second repair, detailed route and GDS; `TOP_ROUTE_ITERATIONS=N` stops the detailed route after N iterations (run 18 used 4), and `TOP_ROUTE_GATE_EXCUSED` names endpoints that the route's timing gate excuses |
| `make scan-shift`, `make top-scan-shift` | shift a pattern through every chain of the slice or the top, with their `-broken` cases |
| `make reset-sim`, `make reset-sim-bad`, `make reset-sim-rtl` | the four-state reset simulation in Icarus on the synthesized netlists, its failing case, and the same on the RTL |
| `make bench-balanced` | the control port's bench runs again with clk_axi given the hardware's timing, comparing the edge of every response |
| `make bench-select-bad`, `make bench-launch-bad` | the bench on copies of the RTL that break the slice select multicycle path, and the launch-edge and port-closing premises of the control port's constraints, each of which must stop on its assertion |
| `make targets-slice`, `make targets-top`, `make flat-timing` | the project's own target scripts and flat timing, each with a `-bad` case |
| `make signoff` | every level to GDS, `signoff run` on each level and the checks above, with a summary (hours; outside CI) |

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/, model/, tests/cases/ | testbench, reference model, vectors and their generator |
| sdc/ | constraints by level and mode |
| flow/, mk/ | ORFS synthesis settings and the team's OpenROAD stages |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
