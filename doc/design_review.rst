Amagasaki-LCE design review
===========================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Every fault found is listed below with the case that shows it,
its severity, the fix or the reason for none, and the test or run that must show the case handled.
Rows R1 to R13 come from the review, S1 to S5 from a second reading of the plan, S6 to S8 came up
while the specification was being written, S9 came from a probe of the built RTL, and S10
from writing the test vectors.

Bench runs are named by their test (``test=workload`` and so on). The runs table in runs/ records which
runs have been made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - The end-of-line step took an issue slot of its own, so a slice moved L/(L+1) bytes a cycle. That
       is 3,984 bytes per 1,000 cycles at 256-byte lines, 3,938 at 64 and 3,879 at 32.
     - The end-of-line step issues beside a byte step and takes no slot (final form in S2). The
       throughput goal was raised to 3,990 and a goal for short lines was added.
     - ``test=workload`` and ``test=short``, each printing its FIGURE
   * - R2
     - high
     - Keeping class 15 for the end of line left bytes 15 classes. A template set that needs 16 byte
       classes had to merge two of them, and then ``id]7[`` matched the template for ``id[%d]``.
     - Bytes use all 16 classes. A state's end word is spread over bits [15:14] of its entries.
     - ``test=tables``, with a class map that uses all 16 values and templates that tell every pair of
       classes apart, checked against the reference model
   * - R3
     - high
     - With ``m_axis_tready`` registered at the port, the output stage presented a beat again on the edge
       after it was taken. ``s_axil_bvalid`` and ``s_axil_rvalid`` did the same with ``s_axil_bready`` or
       ``s_axil_rready`` held at 1.
     - Data and valid leave from flops, and the incoming ready drives the output stage's load enables
       directly, within the budget derived in the specification.
     - ``test=protocol``, counting beats per record with ready held high and with ready toggling every
       cycle, and the AXI4-Lite responses with both readies tied high. The SS setup report of the
       ready-to-enable path after the top's tree, which met setup once the port's first two nets were
       kept from hold repair (Top: first routing trials, Loads of the spine, run 7, a placement
       estimate). It has not been read on routed data.
   * - R4
     - high
     - The divided clock left reset in a random phase that the master outside could not see, so in the
       wrong phase an ``s_axil_`` input had 3.4 ps of setup. A divider reset by either reset stopped
       ``clk_axi``, and a divider with no reset stayed unknown in a four-state simulation.
     - ``clk_axi`` leaves the block as ``s_axil_aclk``, and the ``s_axil_`` budgets count from it. The
       divider is held only while both resets are asserted and runs through a reset of either domain
       alone.
     - ``test=powerup`` with the resets released in each order, ``test=resets`` with a core reset alone
       while ``s_axil_bvalid`` is high, and ``signoff run --early`` in both modes for the ``s_axil_``
       budgets
   * - R5
     - high
     - A slice table read in flight when the core reset asserted never got ``cfg_rvalid``, so
       ``s_axil_rvalid`` never rose and the control port hung. After a control reset alone, a pending
       read's data could answer the first read after the reset.
     - An access to the core domain that is in flight when the core reset asserts ends with SLVERR, and
       the core-side registers of ``lce_ctrl`` also take the control reset.
     - ``test=resets``, with each reset alone one cycle after a slice read is accepted, then a read of a
       known word in the first cycle after that reset ends
   * - R6
     - medium
     - A one-cycle ``rst_n`` pulse reset the top on one edge and the slices two edges later. A credit
       taken by the reset top overfilled a context's queue, and a result met a cleared descriptor and
       freed page 0 twice.
     - Each synchronized reset lasts at least four cycles of its clock, every core flop leaves reset on
       the same edge, and a port is closed while the logic behind it is in reset.
     - ``test=resets``, with ``rst_n`` pulses of 1, 2 and 3 cycles in mid-traffic, a one-cycle
       ``s_axil_aresetn`` pulse, and a scoreboard of one record per line and every AXI response. RTL
       assertions on credits and page ownership.
   * - R7
     - medium
     - With ``scan_en`` held at 1 in shift and at 0 in func, the scan enable never changed in any mode.
       Its own paths and the edges between shift and capture were never timed, and OpenSTA passed no
       clock through clock gates whose test enable was 1.
     - In shift mode only ``test_mode`` is held. ``scan_en`` is a timed input with the shift budget.
     - ``signoff run --early`` in both modes
   * - R8
     - medium
     - One capture per step, at the byte's own offset, could not bound ``user=""`` (both ends fall on one
       step) or a field at byte 0 (there is no earlier step).
     - A boundary holds a delimiter's offset, boundaries start at 2,047, and a field lies strictly
       between its two boundaries.
     - ``test=errors``, with an empty field inside a line, an empty field at its end and a field at
       byte 0, checked byte for byte
   * - R9
     - medium
     - The record did not show where fields end. Fields of 32 and 10 bytes gave the same beats as fields
       of 16 and 26, and ("a", empty) looked like (empty, "a").
     - Two header beats give every field's length, the fields are packed back to back, and
       ``m_axis_tuser`` marks the header beats.
     - The record check of every bench run, which compares each record with the reference model beat
       for beat, with 16-byte fields in ``test=short`` and empty fields in ``test=errors``
   * - R10
     - high
     - With every field starting on a new beat, 64-byte lines with 16 fields needed 17 beats per line
       at one line every 16 cycles, 1.05 beats a cycle on a port that moves one.
     - The fields are packed, and the crossbar joins the bytes left over from one word with the next
       word's bytes.
     - ``test=short`` with a 16-field template, printing its FIGURE
   * - R11
     - medium
     - About 814 wires run between the band and the spine stages and the record pipeline, against about
       770 vertical tracks in a 12 um spine before straps, trunk and pin access.
     - The buses to the spine stages run on M7 over the west slices. The spine keeps the record pipeline,
       the trunk and local wiring. The count at the foot of the spine is corrected in S7.
     - Global route of the top floorplan with the slice abstracts and spine stages placed, reading the
       overflow at the foot of the spine. The global route and its congestion probes have been run on
       the top's placements and read there (Top: first routing trials, Congestion and Loads of the
       spine). The top's global route has not yet ended without overflow.
   * - R12
     - medium
     - Separate read windows for the four slices needed 64 KB for the transition tables alone, more than
       a 16-bit byte address can hold beside the class maps, the field map and the registers.
     - Reads go to the slice named by ``SLICE_SELECT``, and writes go to all four slices.
     - ``test=tables``, reading every row back through each slice, the field map and every register,
       and checking that each address has one target
   * - R13
     - low
     - The plan called the cells settings (48,000 and 32,000) ceilings, while the size check allows 1.5
       times the setting.
     - No change to the figures. The settings are twice the estimates because synthesis settings alone
       move a count by half, and the specification now says that the size check is 1.5 times the
       setting.
     - Cell counts of each level at the first synthesis, recorded before the number of contexts was
       chosen (First synthesis of both levels)
   * - S1
     - high
     - The control domain had its reset applied on ``clk_axi``, which gets no edge while both resets are
       asserted, so a power-up could leave the control domain unreset.
     - The control domain's reset register is clocked by ``clk``, and it is released only after four
       ``clk_axi`` edges.
     - ``test=powerup``
   * - S2
     - high
     - The scheduler needed the byte step's bank at issue, a cycle before the class map gives it.
       End-of-line steps would have waited and taken byte slots, which gives 3,938 bytes per 1,000 cycles
       at 64-byte lines and 3,984 at 256.
     - The end word is stored in both halves (classes j and 8+j), and the end-of-line step's bank is
       chosen in stage 2 as {state[8], not the byte step's class[3]}, so it never collides and never takes
       a byte slot.
     - The FIGUREs of ``test=short`` and ``test=workload``
   * - S3
     - high
     - A byte step and an end-of-line step can each release a beat in one cycle, but the slice returns
       one credit a cycle. A credit was lost, and the context was left short of beats.
     - Each context counts the credits it owes, and the slice returns them one a cycle.
     - RTL assertion on credits, and ``test=errors`` with zero-length lines back to back
   * - S4
     - high
     - A field whose end boundary was never captured came out about 2,047 bytes long and ran into pages of
       other lines.
     - The field range rule, which sends such a field empty and sets ``range_error``.
     - ``test=errors``
   * - S5
     - medium
     - The divider, clocked at the full core latency, made ``clk_axi`` arrive later than the core
       registers, so the two could not be balanced.
     - The H-tree feeds the divider and the test clock mux from the root buffer at the foot of the
       spine, on a branch of their own, and its balance adds delay buffers to that branch until
       ``clk_axi`` meets the core tree at ``lce_ctrl``'s core-side registers.
     - The top's H-tree stage (``make top-htree``). In run 7 the divider register was clocked at 223 ps
       and ``clk_axi``'s registers at 469 ps, within the core registers' 465 to 547 ps (Top: first
       routing trials, Loads of the spine, SS, placement estimates). The insertion delay targets have
       not yet been measured by the target scripts, and no figure rests on routed data.
   * - S6
     - low
     - The interface description says that each reset is synchronized by two flops in its own clock.
       Both resets are synchronized on ``clk``, because the control reset must be set while ``clk_axi``
       is stopped (S1) and the divider's hold is formed from both synchronized resets. A testbench or
       a clock-crossing check written from that sentence would expect a synchronizer on ``clk_axi``.
     - The design keeps both synchronizers on ``clk``, as the specification describes. The interface
       description now says so.
     - ``test=powerup`` and ``test=resets``
   * - S7
     - medium
     - The 814 wires of R11 are the count between the rows. At the foot of the spine the feed, credit,
       result and table read buses of all four slices cross, with the table write bus and the record
       pipeline, about 1,420 wires. On M7 they need about 91 um over slice 0, far more than a strip beside
       the spine.
     - The bus route over the west slices is planned for the full count, as the specification's floorplan
       states.
     - Global route of the top floorplan, reading the overflow at the foot of the spine. It has been run
       with the slices and the spine stages placed (Top: first routing trials, Congestion and Loads of
       the spine). The top's global route has not yet ended without overflow.
   * - S8
     - low
     - The plan put the partly filled pages at 1.5 KB. Weighted by the time each line stays, they come to
       about 1.9 KB, so the lines in the slices hold about 100 pages rather than 97.
     - None needed. The specification gives the corrected figure, and 28 pages remain for lines being
       written, queued or extracted.
     - ``test=workload``, which holds the rate with the buffer full
   * - S9
     - medium
     - With twelve contexts a slice and the line buffer full, about 40 lines sit in the slices. Round-robin
       dealing let a slice that drew several short lines in a row fall to two or three lines while long
       lines elsewhere held the pages. A 1,900-line random workload left slice 0 idle 0.14% of 100,000
       cycles, and 0.69% in its worst 20,000-cycle window, against the 0.25% that the goal allows.
     - The dealer gives each line to the slice with a free context that holds the fewest lines, and
       slices holding equally many take turns. The same workload then kept at least six lines in every
       slice and stepped 4,000 bytes per 1,000 cycles.
     - ``test=workload``, and an RTL assertion that each slice's line count matches its free contexts
   * - S10
     - low
     - A template's fields lie between boundaries, and a line has sixteen. Sixteen back-to-back fields that
       each hold bytes need seventeen boundary values (an uncaptured start and sixteen ends), so R10's case
       of sixteen fields on a 64-byte line cannot be built with every field holding bytes.
     - None needed. Sixteen descriptors and sixteen boundaries stay. The short run's template has fifteen
       fields with bytes and a sixteenth that is empty, so all sixteen header lengths and the packing of
       fifteen fields are exercised.
     - ``test=short``
