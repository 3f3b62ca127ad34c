Slice: first complete sign-off run
==================================

The routed slice (commit 3ab4c60, the detailed route of runs/lce_slice_route.rst) went through a
complete ``signoff run signoff/lce_slice.toml`` in both modes at SS, TT and FF. The first run (6
threads) found every item that the pending list still held open passing, except four, so those rows
were removed and the run was repeated with ``--record`` (12 threads, 19 minutes), which wrote the
slice's row of runs/signoff.csv. Its verdict:

.. code-block:: text

   SIGNOFF OPEN lce_slice (not signed off): 23 passed; open: routing, lvs, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack passes at every mode and corner (+26.6 ps setup, +3.0 ps hold, 32,659 endpoints), as do the
gate-level simulation, equivalence, the DRC deck (258 rules), power (31.7 mW at SS on the workload run)
and static IR drop (0.25% on VDD and 0.31% on VSS against 1%). The power and IR figures are estimates,
since the SRAMs have typical views only. The open items:

.. code-block:: text

   OPEN  routing      4 of 6 items passed
         fail rules/Short/M4: 2 ... VSS and u_table.bank[1].u_sram.read_data[29] at 87.724 22.812 um
         fail shorts: 1 shorts: VSS to u_table.bank[1].u_sram.read_data[29] on V4 at 87.756 22.812 um
   OPEN  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VSS to u_table.bank[1].u_sram.read_data[29]
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 50 pins over; worst _24877_/A2 0.3597 ns (at most 0.32)
         fail slew/func/TT: 23 pins over; worst u_cfg.access_data[10]$_DFF_P_/D 0.3438 ns (at most 0.32)
         fail slew/func/FF: 24 pins over; worst _28255_/B1 0.3478 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 170.05 ps (at most 60), u_cfg.access_data[24]$_DFF_P_/CLK; 57 of 6051 pins over

The short is the detailed route's last two markers, at one SRAM pin. The data slews come from the
routed parasitics, since the last repair ran on the global route's estimates and no repair has run on
the routed database. Both need an ECO stage on the routed database, which is not written yet. The clock
slew misses only at TT, on 57 clock pins, while SS and FF pass; it was not looked into. The same misses
show in shift mode. runs/signoff.csv is written by ``signoff run --record``.

The slice was built again from the committed files on a new machine (commit 980e729, runs in the
routed slice's record) and ``signoff run signoff/lce_slice.toml -j 6 --record`` run on it. The verdict
was the same, in 12 minutes:

.. code-block:: text

   SIGNOFF OPEN lce_slice (not signed off): 23 passed; open: routing, lvs, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the same figures on every item above, and runs/signoff.csv written again unchanged. The clock
slew misses are now traced to five leaf nets of u_cfg's gated clocks, each driven from the far side
of bank 0 or bank 2; an ECO stage for them and for the data slews and the short is written, and its
detailed route fails in a new session (the routed slice's record).

Rebuilt slice, finished from its detailed route
-----------------------------------------------

The slice built again with the rebudgeted output holds was finished from its clean detailed route
without the ECO stages (``make SLICE_FINISH_FROM=route``, commit 02968df) and signed off with
``signoff run signoff/lce_slice.toml -j 6 --record`` in 11 minutes:

.. code-block:: text

   SIGNOFF FAIL lce_slice (not signed off): 24 passed; failed: routing, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing and LVS pass on this build, since its route has no short; routing failed only on its pending
row, which no longer held a miss and is removed. Slack passes at every mode and corner (+18.0 ps setup,
+4.4 ps hold). Clock slew at TT (171.1 ps against 60 ps, 57 pins) and data slew (59 pins at SS, worst
0.398 ns) fail in both modes, and stand in signoff/pending. The tool's lines and the cause are in the
routed slice's record (runs/lce_slice_route.rst, "Sign-off of the route without its ECO stages").
runs/signoff.csv holds this run's figures.

Slice after its fourth ECO: signed off
--------------------------------------

``signoff run signoff/lce_slice.toml -j 8 --record --out build/signoff/lce_slice`` on the slice
finished from its fourth ECO (the checkout committed as c6fd9b2; the ECO chain in runs/lce_slice_route.rst), with
the pending rows ``lce_slice:clocks`` and ``lce_slice:electrical`` removed first, since the third
ECO's finish had cleared clock slew and port skew and left one pin's slew:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 78 s
   PASS  slack        36 of 36 items passed, 81 s
   PASS  lvs          7 of 7 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 313 s
   PASS  routing      6 of 6 items passed, 346 s
   PASS  gatesim      8 of 8 items passed, 418 s
   figures: ... cell_area_um2=4435.4 wire_length_um=2.4191e+05 power_mw=31.727 period_ns=0.9434
     setup_slack_ns=0.015681 hold_slack_ns=0.008283 timed_endpoints=32659 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS lce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 39 of the die's 192 windows (the tool's draw) and passed; IR drop, power and the
mutants passed as before. Every timing and power figure rests on the SRAM's typical-only view and is
an estimate. The slice's own targets on this finish (``make targets-slice``): 9.04% hold buffers,
5.51% SLVT, 59.3% utilization, aspect 1.30, register arrivals 241.7 to 331.2 ps at SS.

The top's run 23 still merges the slice finished from its route (the GDS of commit 02968df), so the
top's levels check does not yet see this passing run; the next top run reads this slice's views.

Slice built again: signed off again
-----------------------------------

The slice built again from synthesis on the replaced machine (runs/lce_slice_route.rst, "Built again
for the top's run on commit 0dd3f0b's RTL"), on the checkout of commit 993945e, went through ``signoff
run signoff/lce_slice.toml -j 6 --record --out build/signoff/lce_slice``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 231 s
   PASS  clocks       10 of 10 items passed, 434 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  drc          3 of 3 items passed, 885 s
   figures: ... cell_area_um2=4435.4 wire_length_um=2.4191e+05 power_mw=31.675 period_ns=0.9434
     setup_slack_ns=0.015681 hold_slack_ns=0.008283 timed_endpoints=32659 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS lce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every layout figure is the earlier build's; the power figure and the bench's window moved with the
bench of commit 4ec37b2. The DRC deck ran on the same 39 of 192 windows. The top's next run reads this
build's views and GDS.
