# Amagasaki-LCE

Amagasaki-LCE is the multi-template log classifier of a log-analytics ingest chip. Log lines of up to
1,024 bytes arrive on a 64-bit AXI4-Stream port and are stored in a 16 KB line buffer. The top deals
them to four identical match slices, each of which steps a DFA of up to 512 states over twelve
interleaved lines at one byte a cycle. The top then cuts the matched template's fields out of the line
buffer and sends them as a record on a 128-bit AXI4-Stream port. Tables are loaded over a 32-bit
AXI4-Lite port at half the core clock. The design targets ASAP7 at 1.06 GHz (943.4 ps), with the four
slices as hardened blocks around a top level, and 19 SRAMs in all.

![Placed top level, with the four slices as macros](runs/lce_top_place.png)

The design is **not signed off**. No level has passed a complete `signoff run` yet. This page says
which results exist, and which are open.

## Targets and results

Each figure names the run that made it. The bench figures, the mutants and the cell counts of the top
are from commit 19826ce, and the others from the runs recorded in runs/ (the run table there gives each
run's stage and figures). "Estimate" marks a figure that rests on the typical-only SRAM timing views.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lines of 1 to 511 bytes | at least 3,990 bytes per 1,000 cycles | 3,997 | bench `test=workload` |
| throughput, lines of 1 to 127 bytes | at least 3,990 bytes per 1,000 cycles | 4,001 (estimate within about ±6) | bench `test=short` |
| bench runs on RTL | all pass | 7 of 7 pass | `make bench` |
| mutants caught | 85% of 30 and 70% of 20 | passed, 4 survivors | `signoff run --only mutants` in `make ci` |
| cells, slice (synthesis) | 24,000 planned, size check 72,000 | 20,382 (18,996 logic cells) | runs/first_synthesis.rst |
| cells, top (synthesis) | 16,000 planned, size check 48,000 | 50,838 (47,517 logic cells), passes the size check | runs/lce_top_descriptor_read.rst |
| placed setup WNS at SS, slice | no worse than -47 ps | +154 ps (estimate) | runs/lce_slice_placement.rst |
| placed setup WNS at SS, top | no worse than -47 ps | -8.3 ps (estimate, ideal clocks) | runs/lce_top_placement.rst, commit 051f6dc |
| setup and hold, slice, after global route | met | -10.6 ps setup at SS, -4.3 ps hold at FF (estimate) | runs/lce_slice_route.rst |
| setup and hold, routed, both modes, SS and FF | met | open | not routed |
| hold buffers, slice | under 10% of cell area | 7.2% after the clock tree | runs/lce_slice_cts.rst |
| SLVT share, slice | at most 32% of cells | 5.6% after the clock tree | runs/lce_slice_cts.rst |
| slice tap spread, core skew, insertion delay | 20 ps, 100 ps, 595 ps and 420 ps | open | H-tree not built |
| channels between slices | at most 12 um | 4 um between rows, 12 um spine, from the floorplan script; not measured by a script yet | flow/top_floorplan.tcl |
| static IR drop | 1.0% slice, 2.0% top | open | not run |
| DRC, LVS, antennas | clean | open | not run |

## What is closed and what is open

Closed:

- The specification, the interface description and the design review (doc/).
- The reference model, its vectors and the self-checking testbench, with all seven runs passing on the
  RTL and both throughput goals met.
- The RTL of both levels, with twelve line contexts per slice. The top's cell count passes the size
  check.
- Constraints of both levels in both modes, and the flow through placement of both levels on the
  designed floorplan. Both levels meet the placement target of -47 ps, and both levels' constraints pass
  `signoff run --early`.
- The slice's two scan chains (3,026 and 3,025 flops), with a shift simulation that fails on a broken
  chain, and the slice's clock tree.

Open (signoff/pending lists each sign-off item that is not met, with its reason):

- The top still has 162 pins over the 320 ps slew limit on long data nets after placement, to be
  repaired after the clock tree.
- The slice's detailed routing stops with DRT-0255 on the pins of SRAM banks 0 and 3, which an M5 track
  crosses because the SRAMs are placed off the track grid. The final database, GDS, views and the
  slice's sign-off run wait on the floorplan fix (runs/lce_slice_route.rst).
- The top's H-tree, routing and GDS, flat timing, the target scripts (tap spread, skew, insertion
  delay, channel widths), the four-state reset simulation and coverage are not built yet.
- Four mutants survive the bench (a slice's result arbiter, the control port's wait count, the page
  pool's link write enable and a slice's credit reset), and need better tests.
- The bench's throughput figures are estimates of bytes stepped, made from the ports. Their error is
  about ±6 per 1,000 cycles on the short-line window, so the short run can read 4,001, above what the
  slices can reach.
- `signoff` measured 44 s of simulation for the seven runs on a busy machine, over the 40 s it aims at.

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
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing and GDS |

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/, model/, tests/cases/ | testbench, reference model, vectors and their generator |
| sdc/ | constraints by level and mode |
| flow/, mk/ | ORFS synthesis settings and the team's OpenROAD stages |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
