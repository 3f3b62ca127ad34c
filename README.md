# Amagasaki-LCE

Amagasaki-LCE is the multi-template log classifier of a log-analytics ingest chip. Log lines of up to
1,024 bytes arrive on a 64-bit AXI4-Stream port and are stored in a 16 KB line buffer. The top deals
them to four identical match slices, each of which steps a DFA of up to 512 states over twelve
interleaved lines at one byte a cycle. The top then cuts the matched template's fields out of the line
buffer and sends them as a record on a 128-bit AXI4-Stream port. Tables are loaded over a 32-bit
AXI4-Lite port at half the core clock. The design targets ASAP7 at 1.06 GHz (943.4 ps), with the four
slices as hardened blocks around a top level, and 19 SRAMs in all.

![Placed top level, with the four slices as macros](runs/lce_top_place.png)

The design is **not signed off**. The slice is routed, and its complete `signoff run` reads OPEN: 23
items pass, and routing, LVS, electrical and clock slew items are open (runs/lce_slice_signoff.rst, run
again on commit 980e729 with the same verdict). The top runs through its clock tree on the routed
slice's views, and its global route now ends without overflow; a second round of repair, run by hand,
brought setup to within 3 ps at SS, and the top is not routed yet. This page says which results exist,
and which are open.

![Routed slice](runs/lce_slice_final.png)

## Targets and results

Each figure names the run that made it. The bench figures, coverage and the mutants of the top are from
commit 3ed586a (runs/verification.rst), the slice's cell count from commit 19826ce and the top's from
commit 115776f, the last commit that changed the RTL, and the layout figures from the runs recorded in
runs/ (the run table there gives each run's stage and figures). The slice's routed figures were made
again on commit 980e729, on a new machine, and came out the same. Only the slice's routed figures come
from extracted parasitics. Every figure of the top is an estimate from placement or global-route
parasitics, and every timing, power and IR figure rests on the typical-only SRAM views, so they are
estimates too.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lines of 1 to 511 bytes | at least 3,990 bytes per 1,000 cycles | 3,997 | bench `test=workload` |
| throughput, lines of 1 to 127 bytes | at least 3,990 bytes per 1,000 cycles | 4,001 (estimate within about ±6) | bench `test=short` |
| bench runs on RTL | all pass | 8 of 8 pass | `make bench` |
| line and branch coverage | 90% at each level | 100% and 100% at both levels | runs/verification.rst |
| mutants caught, top | 85% of 30 and 70% of 20 | 30 of 30 and 18 of 20 | runs/verification.rst |
| mutants caught, slice | 85% of 30 and 70% of 20 | 28 of 30 and 18 of 20 | runs/verification.rst |
| no unknown control output after reset | none | none, in three reset orders, synthesized netlists | `make reset-sim`, runs/verification.rst; run again on commit 8320b42 |
| scan shift through every chain | all chains | 11 of 11 chains shift, with the stitched slices inside | `make top-scan-shift` on run 13's stitch with the routed slice's netlist, commit 8320b42; runs/lce_top_scan.rst |
| cells, slice (synthesis) | 24,000 planned, size check 72,000 | 20,382 (18,996 logic cells) | runs/first_synthesis.rst |
| cells, top (synthesis) | 16,000 planned, size check 48,000 | 51,156 (50,838 at commit 19826ce, before the stages' table write registers were kept apart), passes the size check | runs/lce_top_descriptor_read.rst, runs/lce_top_route.rst run 7 |
| setup and hold, slice, after global route | met | +11.3 ps setup at SS, +4.4 ps hold at FF, no overflow (estimate) | runs/lce_slice_route.rst, commit ab93a31 |
| placed setup WNS at SS, top | no worse than -47 ps | +24.5 ps (estimate, ideal clocks) | runs/lce_top_route.rst, run 7, commit 115776f |
| setup and hold, top, after the tree and its repair | met | -22.6 ps setup at SS (s_axis_tvalid into a clock gate), +7.7 ps hold at SS, +3.6 ps at FF, on the routed slice's views (estimate) | runs/lce_top_route.rst, run 13, commit b547e4e |
| setup and hold, routed, both modes, SS and FF | met | slice: +26.6 ps setup, +3.0 ps hold over all modes and corners; top: open, not routed | runs/lce_slice_signoff.rst, commit 3ab4c60 |
| hold buffers, slice | under 10% of cell area | 7.79% routed (`make targets-slice`) | runs/lce_slice_route.rst, commit 980e729 |
| hold buffers, top | under 10% of cell area | 6.61% after the repair after the tree (estimate) | runs/lce_top_route.rst, run 13, commit b547e4e |
| SLVT share | at most 32% of cells | slice 5.70% routed, top 7.21% after the tree (run 13) | `make targets-slice`, runs/lce_top_route.rst |
| slice utilization and aspect | near 54%, 1.3 to 1 | 59.0% routed, 1.30 | `make targets-slice` on commit 980e729, runs/targets.rst |
| channels between slices | at most 12 um | 12.00 um spine, 4.00 um between rows | runs/targets.rst |
| tap spread at the four slices | 20 ps | 8.2 ps (estimate, on the routed slice's views) | runs/lce_top_route.rst, run 13, commit b547e4e |
| core skew over both levels | 100 ps | top registers from 465 to 547 ps at SS, but the divider register, clocked early by design, at 223 ps (open; estimate) | runs/lce_top_route.rst, run 7, commit 56c7c48 |
| insertion delay | 595 ps clk, 420 ps clk_axi | mean arrival 434 ps for clk and 431 ps for clk_axi at SS, both counted from clk's pin (estimate; the target script has not run on it) | runs/lce_top_route.rst, run 13, commit b547e4e |
| static IR drop | 1.0% slice, 2.0% top | slice 0.25% on VDD, 0.31% on VSS (estimate); top open | runs/lce_slice_signoff.rst, commit 3ab4c60 |
| DRC, LVS, antennas | clean | slice: DRC deck and antennas clean, two M4 shorts at one SRAM pin (routing and LVS open); top: not routed | runs/lce_slice_signoff.rst, commit 3ab4c60 |

## What is closed and what is open

Closed:

- The specification, the interface description and the design review (doc/).
- The reference model, its vectors and the self-checking testbench, with all eight runs passing on the
  RTL, both throughput goals met, and 100% line and branch coverage at both levels.
- The RTL of both levels, with twelve line contexts per slice. The top's cell count passes the size
  check. Commit 115776f is proposed for RTL freeze. It keeps the spine stages' reset and table write
  registers apart, which synthesis had merged across the four stages (runs/lce_top_route.rst, run 7);
  the bench, coverage and mutant figures above are from before it, and the change is to synthesis
  attributes alone.
- Constraints of both levels in both modes, the four-state reset simulation, and the flow through
  placement of both levels on the designed floorplan, with the slices' pins and every SRAM's pin column
  on the routing tracks.
- Scan at both levels: the slice's two chains (3,026 and 3,025 flops) and the top's own three (6,200
  and 6,200 flops in the core domain, 99 in the AXI domain, five lockup latches), all eleven shifted in
  a netlist simulation that fails on a broken chain.
- The slice through detailed route, fill, extraction and GDS, with its views for the top written one
  corner a run, and its first complete sign-off run: setup and hold met in both modes at SS, TT and FF
  on extracted parasitics, gate-level simulation, equivalence, DRC deck, antennas, power and IR drop
  passing (runs/lce_slice_route.rst, runs/lce_slice_signoff.rst, commit 3ab4c60).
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
  the result arbiter in the spine and no adjustment on M6 and M7.
- Scripts for the targets that signoff does not measure (tap spread, skew, insertion delay, hold
  buffers, SLVT share, channels, slice utilization and aspect) and flat timing, each seen to fail on a
  bad case, and `make signoff`, which runs everything to GDS and sign-off with one verdict a step.

Open (signoff/pending lists each sign-off item that is not met, with its reason):

- The slice's sign-off misses (runs/lce_slice_signoff.rst): two M4 shorts at bank 1's read_data[29]
  pin left by the detailed route's 21 iterations (routing and LVS), max slew over 0.32 ns on 50 pins at
  SS with the routed parasitics, and clock slew at TT of 170 ps against 60 ps on 57 clock pins of u_cfg
  registers whose leaf buffer stands on the far side of bank 0 or bank 2. An ECO stage for all three
  (`make slice-eco`, flow/slice_eco.tcl) is written and its edits run, but its detailed route fails in a
  new session, so it is not part of the build (runs/lce_slice_route.rst). The next step is to make the
  same fixes before the detailed route, which takes a new route of about 2 hours 20 minutes.
- The top's detailed route. Its global route overflowed where the buses between the band and the
  spine stages leave the spine's foot for M7 over the slices, most of all at the notch's corner: 337
  overflows with M6 and M7 adjusted by 0.10 and 251 with no adjustment (runs 10 and 12, on views from
  the slice's tree). On the routed slice's views (run 13, commit b547e4e) the full stage ended without
  overflow, but setup after its one round of repair reads -235.0 ps at SS, on a long select net in the
  result arbiter, and hold -4.5 ps at FF, on global-route parasitics. A second round of the same repair,
  run by hand on that database, read -2.8 ps at SS and +4.0 ps of hold at FF; the stage now runs it
  where a corner misses, and has not run again itself (runs/lce_top_route.rst). Setting the south slices' input registers
  at their pins (run 11) made the congestion worse and was not kept.
- In the top's trial runs the divider register is clocked 250 ps before the rest by design, so that
  clk_axi, a register and a mux later, meets the core tree. The target script counts it among the core
  registers, and its skew target then misses.
- Hold between clk and clk_axi, and between clk_axi and the forwarded s_axil_aclk at the AXI ports, is
  left out of the flow's multi-corner repair, since with SS and FF loaded the divided clock's FF
  latency carries the SS delays up to the divider (flow/top_corners.tcl).
  Sign-off times those crossings one corner at a time; whether they then need an ECO is open.
- Flat timing on routed data, the slice port rebudget from it, and the top's target scripts on its
  final database, all of which wait for the routed top.
- The placement stage's incremental global placement after repair_design does nothing ("all instances
  placed"), so repair's buffers are legalized where repair put them.
- At the top, the second timing-driven pass of global placement stops in OpenSTA's required-time search
  (an index out of range in RequiredCmp::requiredsSave) with the arbiter in the spine, at 6 and at 4
  threads, so the top's placement reweights its nets once (flow/top_place.tcl). The cause in OpenSTA was
  not looked into.
- duplicates lists the stitch-by-location loop of the slice's and the top's scan stitch stages as a
  repeat; folding it reruns the slice from its scan stitch. The worst-slack procedure of the slice's and
  the top's global route stages (and of the slice's ECO) is repeated too; folding it into the shared
  corner setup reruns both levels from their clock trees.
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
| `make ci` | the test command: documents, bench with mutants, the slice through placement, the floorplan check and its failing case, and early sign-off of both levels' constraints |
| `make bench` | every bench run with Verilator, outside sign-off |
| `make cases` | checks the model and writes the vectors in tests/cases/ |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid, scan swap and placement of one level |
| `make slice-cts`, `make slice-route`, `make slice-final`, `make slice-final-views` | the slice's clock tree, routing, GDS and views for the top |
| `make top-stitch`, `make top-htree`, `make top-cts`, `make top-final` | the top's scan chains, H-tree, repair, routing and GDS |
| `make scan-shift`, `make top-scan-shift` | shift a pattern through every chain of the slice or the top, with their `-broken` cases |
| `make reset-sim`, `make reset-sim-bad` | the four-state reset simulation in Icarus and its failing case |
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
