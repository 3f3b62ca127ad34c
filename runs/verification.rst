Coverage, mutants and the reset simulation
==========================================

These runs measure how well the top's testbench covers the RTL of both levels, how many drawn mutants it
catches, and whether any control output of ``lce_top`` is unknown after reset. Coverage and mutants are
signoff's checks, run with ``--only`` on the RTL. The reset simulation is the project's own
(``make reset-sim``) and runs in Icarus on the synthesized netlists.

Coverage
--------

The top was fully covered from the start. The slice's sign-off configuration ran only the workload
through its bench, and that run never reads a table back, so the read path of ``lce_slice_cfg`` (the
select and read data registers) was never reached::

    lines     97.627 % (at least 90), 288 of 295 covered; not rtl/lce_slice_cfg.v:148, rtl/lce_slice_cfg.v:149, ...
    branches  97.581 % (at least 90), 121 of 124 covered; not rtl/lce_slice_cfg.v:124 (cond_else), ...

The slice's bench now also runs ``resets`` and ``protocol``, which read class map and transition table
words back through the slices. Both levels then reach every line and branch::

    lines     100 % (at least 90), 295 of 295 covered
    branches  100 % (at least 90), 124 of 124 covered

No exclusion was needed. Both pending rows for coverage now fail the check, because nothing fails under
them, and must be taken out of the pending list.

Mutants
-------

The draw at the top left four survivors. We added two checks from the specification, and the same draw
then loses two of them:

=======  ==================================================  ===================================================
mutant   change                                              answer
=======  ==================================================  ===================================================
17       slice 2's result arbiter never counts context 6     The protocol run stops the output behind two long
         as above the last grant                             records, fills every context of every slice with
                                                             lines of equal length and checks that each slice
                                                             releases its results round-robin by context. Caught.
100      ``lce_ctrl`` answers a table write one cycle after  The resets run puts a core reset 0 to 15 cycles
         issuing it instead of ten                           behind a table write and reads the word back after
                                                             the reset. A write answered OKAY must have been
                                                             performed, since tables keep their contents. Caught.
103      the link row of page 92 is written whenever         Survives. The row is then rewritten only with its own
         ``link_write_page`` is 92, valid or not             link, or with the next line's first page while page
                                                             92 is the last page of the line before. The link of
                                                             a last page is never read, so no port can show it.
106      slice 1 context 7's count of credits owed is not    Survives. Without the reset the count is still
         cleared by reset                                    returned one credit a cycle while the port is closed,
                                                             so it reaches 0 within three cycles, and every reset
                                                             is stretched to at least four.
=======  ==================================================  ===================================================

Under three earlier-caught mutants (1, 11 and 90), the protocol run failed and then went on to the new
result-order step, where it waited for records or input beats that the earlier failure had lost, so it
ran into the time-out and counted as hung. A failed wait now gives up what it waited for, and the order
is judged only on an otherwise clean run, so those runs end near their first error again. The second
run of the same draw then reports::

    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    note: survivor 103 (control): rtl/lce_page_pool.v:122: u_line_in.link_write_valid stuck at 1 ...
    note: survivor 106 (control): rtl/lce_slice_feed.v:138: lanes[1].u_spine_stage.slice_rst stuck at 0 ...

Every mutant caught before is still caught, ten of them by a hung run.

Mutants of the slice
--------------------

The slice's own draw is run through the top's bench with the slice as ``dut.u_slice0``. The four slices are
one module, so a mutant acts in all four at once. The draw failed with eight survivors, five of them in the
main draw (``build/signoff/ver_slice_mut``)::

    all      83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Four of the survivors change records or table reads, but only in cases that no run reached:

=======  ====================================================  ===================================================
mutant   change                                                why no run saw it
=======  ====================================================  ===================================================
0        context 7's queue compares position 8 as 0, so        The extra step loads a boundary only if it issues
         after a full last beat the context asks for one       with the end-of-line step or ahead of it. In a busy
         more byte step                                        slice the byte slot goes round the other contexts
                                                               first, and the end-of-line step empties the queue.
1        bit 3 of context 11's boundary 11 stuck at 0          Context 11 holds a line only when its slice holds
                                                               twelve. The result order step fills it, but on a
                                                               table that captures boundaries 0 to 3 only, and no
                                                               workload line there showed boundary 11 in a field.
16       context 1 never loads boundary 15                     No earlier table captures boundary 15 on a byte
                                                               step, and the end words that do belong to states
                                                               that don't accept.
94       ``u_cfg`` decodes a class map access as a transition  A class map write then stages its word, and one to
         table access                                          word 3, 7, 11 and so on writes the transition row
                                                               of bank k[2], row k[4:3] (k the class map word) from
                                                               the staged words. Every run loads the class map
                                                               ahead of the transition table, which overwrites it.
=======  ====================================================  ===================================================

The new run ``contexts`` covers all four in about 9,000 cycles. Its table has three states. A line that
starts with a byte of any class but 14 enters state 1, where a byte of class c loads boundary c, and template
0x5A takes the fifteen fields between boundaries b and b + 1, so every boundary shows in a field length. State
1's end word names boundary 7 but does not capture, so a byte step and an end-of-line step that update together
would put the line length into boundary 7. The table is written with four class map words between words 2 and
3 of each transition row, and every transition word is read back through slice 0 before any line runs.

With the output stopped, two long unmatched lines stop the record path, which still takes the short line sent
after them. Then 48 lines go in one at a time, 80 cycles apart, so that each slice keeps its results and line n
of the batch goes to context n / 4 of some slice. The four lines for one context number share a length (a
multiple of 8) and their runs of each class, so every slice's context c sees the same boundaries, and each
context steps its line alone in its slice. The byte and end-of-line steps after a full last beat then issue in
the same cycle. The records are checked as in every run.

The other four survivors have no test, because the ports can't show them:

=======  ====================================================  ===================================================
mutant   change                                                why no test at the ports can catch it
=======  ====================================================  ===================================================
2        the end-of-line arbiter treats context 9 as above     Both change only which of two contexts that are
         the last grant when it is not, and the reverse        ready for their end-of-line steps in the same cycle
                                                               goes first, and neither leaves a context waiting
                                                               for long. The ports show that order only as record
                                                               order, which the interface leaves to the cycle in
                                                               which each slice finishes a line. Two contexts
                                                               become ready together only when a table access
                                                               holds the scheduler, or when a beat arrives just as
                                                               another context's last byte step is updated, and
                                                               neither can be placed to the cycle from the ports.
108      the end-of-line arbiter moves its pointer only in     As for mutant 2.
         cycles without a grant, so it acts nearly as a
         fixed priority
25       context 8 loses one owed credit when a beat leaves    At most once per reset: with one credit gone the
         in the cycle in which its credit is returned          context holds at most one beat, so no beat can leave
                                                               while it owes one. It goes on with one credit and
                                                               only steps more slowly, which the other eleven
                                                               contexts hide from the slice's rate.
90       the result register reloads only when empty, so       The top's result arbiter takes at most one result
         results leave the slice every second cycle            every three cycles, and the spine stage's two-entry
                                                               buffer covers the gap, so the slice's results reach
                                                               the arbiter in the same cycles as before.
=======  ====================================================  ===================================================

With the ``contexts`` run in the slice's and the top's benches, the slice's draw reports
(``build/signoff/ver_slice_mut2``)::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutants 0, 1, 16 and 94 fail the new run, and 2, 25, 90 and 108 survive as above. Mutants 13 and 109 were
caught in the protocol run before and now hang the resets run, which counts as caught. The check itself
still fails, only because its pending row has nothing left under it and must be removed. The top's draw
(``build/signoff/ver_top_mut``) still catches 30 of 30 and 18 of 20, with the same two survivors (103 and
106), and every run passes on the RTL at both levels. The top's eight runs take 43 s in all, against 52 s
before on a more loaded machine, and the contexts run itself takes about 1 s.

Reset simulation
----------------

``make reset-sim`` builds the top's and the slice's synthesized netlists with the kit's cell models
(renamed copies for the L and SL cells, made under ``build/``) and the project's SRAM models. It powers
the block up three times, with both resets released together, ``rst_n`` first and ``s_axil_aresetn``
first. ``s_axil_aclk`` and the control port's five ready and valid outputs must be 0 or 1 from the third
``clk`` edge, and the five must be 0 from there until four ``s_axil_aclk`` edges have passed after
``s_axil_aresetn`` rose. ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` must be
0 or 1 from the eighth edge. A read of the ID register is presented from the first ``s_axil_aclk`` edge
after ``s_axil_aresetn`` rises and must be answered exactly once, with OKAY and the ID. Inputs are
otherwise held at 0 and ``m_axis_tready`` at 1. A wrong value is reported once for each run of cycles
in which it lasts. On the netlist of commit 0dd3f0b the three runs end with::

    RESET SIM PASS (together)
    RESET SIM PASS (core)
    RESET SIM PASS (control)

The same check on a netlist synthesized from commit 80bd89b's RTL, before the control port was held
closed by the clk-side reset register, fails in every order on the edges between the release (cycle
24) and the first ``s_axil_aclk`` edge (cycle 27); the check as it stood before, from eight cycles after
the release, passed that netlist::

    RESET SIM FAIL (together): 120 errors
        ERROR cycles 3 to 26: s_axil_awready is x
        ERROR cycles 3 to 26: s_axil_wready is x
        ERROR cycles 3 to 26: s_axil_bvalid is x
        ERROR cycles 3 to 26: s_axil_arready is x
        ERROR cycles 3 to 26: s_axil_rvalid is x

``make reset-sim-rtl`` runs the same on the RTL in Icarus (pass in the three orders on 0dd3f0b, and the
same five failures on 80bd89b's RTL). ``make reset-sim-bad`` makes a copy of the top's netlist in which
the flop behind ``m_axis_tvalid`` takes its own output as its next value, so it never leaves X, and must
see the check fail::

    RESET SIM FAIL (together): 192 errors
        ERROR cycles 8 to 199: m_axis_tvalid is x
    reset-sim-bad: the unreset flop was caught, as expected

The reset simulation powers up only. A reset of both domains while a response waits is the bench's
case (``make bench``), and the core-side outputs are checked for known values only, from the eighth
edge, where the interface allows the fourth.

The netlists are variables (``RESET_SIM_NETLIST``, ``RESET_SIM_SLICE_NETLIST``), so the same target
runs on the final netlists once they exist.

Results
-------

========================  ===========================  ===========================
figure                    before                       after
========================  ===========================  ===========================
top lines, branches       100%, 100% (1,415, 645)      100%, 100%
slice lines, branches     97.6%, 97.6% (295, 124)      100%, 100%
mutants, all              29 of 30                     30 of 30
mutants, control logic    17 of 20                     18 of 20
slice mutants, all        25 of 30                     28 of 30
slice mutants, control    17 of 20                     18 of 20
top bench, simulated      298 us                       303 us
top bench, wall time      39 s                         52 s, on a loaded machine
slice bench, simulated    113 us                       140 us
slice bench, wall time    14 s                         22 s
========================  ===========================  ===========================

The new steps add about 5,000 cycles to the top's runs, under 2% of their simulated time. The wall
times were taken while the machine was loaded, with the simulation running at 5.9 us/s against 7.6 us/s
before. The top's bench is over the 40 s aim, mostly in the workload (120,000 cycles) and the address-map
test of the tables run (115,000 cycles).

Not covered here: gate-level simulation and the reset simulation on the final netlists, which wait for
the routed databases. Mutants 103 and 106 stay as survivors within the bars.

Slice select assertion
----------------------

The top's functional constraints take ``u_ctrl.slice_select`` (clk_axi) into the core side as a
multicycle path of two clk cycles. An immediate assertion in ``lce_ctrl`` (simulation only, beside the
other modules' assertions) checks its premise at every clk edge that may capture a value computed from
it, that is, with a new request or busy: ``slice_select`` must equal its value at the clk edge before.

On commit c5d575c ``make bench`` passed all eight runs with the assertion in, and ``signoff run
signoff/lce_top.toml --only lock,design,bench,coverage`` passed bench (11 of 11 items) and coverage
(3 of 3). ``make bench-select-bad`` copies the RTL, writes ``slice_select`` again in the WAIT phase,
while a core request is in flight, and runs the resets test, which stops on the assertion::

    [46000] %Error: lce_ctrl.v:350: Assertion failed in lce_top_tb.dut.u_ctrl: slice_select read on the core side one clk cycle after it changed
    the slice select assertion failed the bad case as expected

The assertion covers what the bench drives; the argument that holds for every access is written
beside the exception in the top's functional constraints. The mutants were not drawn again for this
commit outside CI.

Control port after a reset of both domains
------------------------------------------

Before commit 0dd3f0b the control port's ready and valid flops were cleared only on ``clk_axi``
edges, and with both resets low the divider stopped before giving them one. A response that was
waiting at the reset, or a flop's power-up value, was then offered on the first ``s_axil_aclk`` edge
after the restart. RTL simulation also gave the ``clk_axi`` registers the new value of every ``clk``
register that changed on a shared edge, where the balanced hardware takes the old one. The bench
excused the first edge after a restart, and the reset simulation judged the port from eight cycles
after the release, so neither showed it.

The bench now checks the port from the control reset's entry through the first edge after the restart,
and has new runs. Each fails on the RTL of commit 80bd89b and passes on 0dd3f0b (``make bench`` on
commit 4ec37b2, all 20 runs pass):

==================  ==================================================  ==========================
run                 what it does                                        on 80bd89b
==================  ==================================================  ==========================
restarts            a response held (ID read, rready 0; SLICE_SELECT    60 of 72 cases fail
                    write, bready 0), rst_n falling from three clk
                    cycles before to two after s_axil_aresetn, on an
                    s_axil_aclk edge or between, both low 40 cycles,
                    each order of release; then one correct answer to
                    the first access
restarts_ready      the same with bready and rready held at 1           90 of 360 cases fail
pulses              s_axil_aresetn low for one and two clk cycles with   4 of 8 cases fail
                    a response held
forced_12 to 30     power-up with the five port flops at 1, both        all 9 fail
                    resets low 12, 21 or 30 cycles, three release
                    orders (``make bench`` only, since they set the
                    design's own flops)
powerup             existing run, with the port now checked from the    fails
                    first edge
==================  ==================================================  ==========================

The cases that pass on 80bd89b are those in which the old divider ran long enough, or a pulse fell
between ``s_axil_aclk`` edges. The port's five outputs are 0 from the third ``clk`` edge after
``s_axil_aresetn`` falls on an ``s_axil_aclk`` edge, and from the fourth otherwise. No ready or valid
appears before the sixth ``s_axil_aclk`` edge after the release, and the bench requires the
interface's four.

``make bench-balanced`` builds the bench a second time with ``clk_axi`` forced to rise with ``clk``
before any ``clk`` register updates, as its balanced tree does, and compares the ``s_axil_aclk`` edge
on which every response is first offered in the two builds. This is the RTL with a model of the clock,
not a netlist. On commit 80bd89b all eight runs tried differ (the first core-domain write's BVALID on
edge 19 instead of 18, and later ones further); on 0dd3f0b all 17 runs agree. Verilator does not
follow a forced expression, so the bench applies the force again on every change of ``clk`` or the
enable.

The three new assertions each stop a copy of the RTL that breaks them (``make bench-launch-bad``):
``axi_reset_next`` updated on every edge, the response toggle without its launch edge, and
``port_rvalid`` kept through the control reset. ``signoff run signoff/lce_top.toml --only
lock,design,bench,coverage,mutants,size`` on commit 4ec37b2, with ``restarts``, ``restarts_ready``
and ``pulses`` among the bench's eleven runs, passed all six: coverage 100% of 1,444 lines and 656
branches, mutants 30 of 30 and 18 of 20 (survivors 104 and 107, the page pool's link write and a
slice's credit reset, as recorded above), 51,287 cells in synthesis.
