Top: scan stitch and shift simulation
=====================================

``flow/top_scan_stitch.tcl`` (``make top-stitch``) stitches the placed top's 12,358 scan flops into
three chains. The 12,259 core-domain flops are ordered branch by branch of the H-tree (band, divider,
the four spine stages, north strip) and, within a branch, in 4 um bands from the south edge, and
then cut in half into chains 8 and 9. The 99 flops on ``clk_axi`` form chain 10. The branch of a flop
comes from ``flow/top_clock_branches.tcl``, which the H-tree stage reads too, so that the lockup
latches sit exactly where a chain passes between branches that the tree clocks apart.

.. code-block:: text

   chain 8 scan_in[8] scan_out[8] length 6130 polarity non-inverting lockups 0 branches band
   chain 9 scan_in[9] scan_out[9] length 6129 polarity inverting lockups 6
     branches band,divider,north,stage0,stage1,stage2,stage3
   chain 10 scan_in[10] scan_out[10] length 99 polarity inverting lockups 0 branches axi

Chain 9 needs six lockup latches (``DLLx1``), one at each change of branch. Chain 8 stays in the band.
Neither synchronizer's first stage ends a chain, and every flop takes its SE from ``scan_en`` through
buffers only, which the stage checks before it writes the database.

Shift simulation
----------------

``scripts/scan_shift/run.sh`` now takes the slice's stitched netlist as well, and ``make
top-scan-shift`` shifts a random 512-bit pattern through all eleven chains of the stitched top with the
stitched slice in each of the four slice instances (about 160,000 cells in Icarus). It took about
50 minutes.

.. code-block:: text

   chain 0 length 3026 non-inverting: 0 of 512 bits wrong
   chain 1 length 3025     inverting: 0 of 512 bits wrong
   ...
   chain 8 length 6130 non-inverting: 0 of 512 bits wrong
   chain 9 length 6129     inverting: 0 of 512 bits wrong
   chain 10 length 99     inverting: 0 of 512 bits wrong
   SCAN PASS

``make top-scan-shift-broken`` ties the SI of chain 9's middle flop
(``lanes[0].u_spine_stage.slice_cfg_valid``) low and must fail on chain 9 alone. It did:

.. code-block:: text

   SCAN FAIL chain 9 cycle 6138 scan_out 1 expected 0
   chain 8 length 6130 non-inverting: 0 of 512 bits wrong
   chain 9 length 6129     inverting: 243 of 512 bits wrong
   chain 10 length 99     inverting: 0 of 512 bits wrong
   the scan shift simulation failed the broken chain as expected

The slice's own ``make scan-shift`` still passes with the changed scripts.

==========================  ==============  ==============
run                         chains passing  chains failing
==========================  ==============  ==============
top, stitched netlist       11 of 11        none
top, chain 9 cut            10 of 11        9 (243 bits)
slice, stitched netlist     2 of 2          none
==========================  ==============  ==============

The simulation was run on the stitch of the placement made with the placed slice's abstract. It was not
repeated on the final netlist.

Chain 9 without the lockup latch in front of the divider
--------------------------------------------------------

The stitch of commit 0d02eec puts no lockup latch on the hop into the divider, which is clocked
250 ps before the rest, so chain 9 has five latches. Its stitched netlist, from a scratch run of the
stitch stage on the top's run-3 placement, was shifted with the slice's stitched netlist inside
(scripts/scan_shift/run.sh, by hand, not through make): every chain passed.

.. code-block:: text

   chain 8 length 6130 non-inverting: 0 of 512 bits wrong
   chain 9 length 6129     inverting: 0 of 512 bits wrong
   chain 10 length 99     inverting: 0 of 512 bits wrong
   SCAN PASS
