Match slice: scan stitch and shift simulation
=============================================

The placed slice (``place.odb``, every flop already an ``SDFH`` whose SI took its own QN) was stitched
by ``flow/slice_scan_stitch.tcl`` (``make slice-stitch``). The 6,051 flops are split at the median
height into a south chain 0 and a north chain 1. Each chain runs in 4 um bands from the middle of the
slice outwards, alternately west to east and east to west, so that it starts beside the scan pins at
mid height on the spine edge. Each ``scan_in`` gets a ``BUFx2`` port buffer like every other input, and
the ``scan_out`` port buffers, which took a tie cell until then, take the last QN of their chain.

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] length 3026 polarity non-inverting ... hop_um 5083
   chain 1 scan_in[1] scan_out[1] length 3025 polarity inverting ... hop_um 5088

The script checks that every flop is on a chain, that every SE is driven from ``scan_en`` through
buffers only, and that no chain ends on a synchronizer's first stage (the slice has none). Each chain
inverts once per flop, so the odd chain 1 inverts and the even chain 0 does not.

==========  ============  ======  =============  =========================
chain       ports         flops   polarity       flop-to-flop wiring (HPWL)
==========  ============  ======  =============  =========================
0 (south)   scan_in[0]    3,026   non-inverting  5.1 mm
1 (north)   scan_in[1]    3,025   inverting      5.1 mm
==========  ============  ======  =============  =========================

Shift simulation
----------------

``make scan-shift`` builds a model of the stitched netlist with Yosys, with the kit's cells taken from
their SS Liberty functions and the clock gate and SRAM from ``sim/``, and runs it in Icarus. With
``scan_en`` at 1 it shifts 512 random bits into both chains after filling them, and checks that each
bit leaves ``scan_out`` exactly one chain length later, inverted for an odd chain. The lengths and
polarity come from the stitch report, so a chain that is shorter, longer or broken fails.

.. code-block:: text

   chain 0 length 3026 non-inverting: 0 of 512 bits wrong
   chain 1 length 3025     inverting: 0 of 512 bits wrong
   SCAN PASS

``make scan-shift-broken`` ties the SI of chain 0's middle flop low in a copy of the netlist and
expects the simulation to fail on chain 0 alone:

.. code-block:: text

   tied SI of u_feed.queue[6].data1[31]$_DFF_P_ low in build/scan_shift/broken/netlist.v
   SCAN FAIL chain 0 cycle 3026 scan_out 1 expected 0
   chain 0 length 3026 non-inverting: 250 of 512 bits wrong
   chain 1 length 3025     inverting: 0 of 512 bits wrong
   the scan shift simulation failed the broken chain as expected

A first model flattened the netlist into one module of 214,000 assignments, which Icarus had not
compiled after five minutes. Kept as instances of the Liberty cell modules it compiles in 5 s and
shifts both chains (3,538 cycles) in about three minutes.

The chains are ordered by place only. Neighbours on different clock branches (a gated and an ungated
leaf) need hold buffers on their SI paths, which the clock tree stage adds. Capture is not simulated,
and no test patterns are generated.
