First synthesis of both levels
==============================

Both levels were synthesized with ORFS through ``1_2_yosys.v`` at the slow corner (``CORNER = WC``),
with LVT first among the thresholds, the stock adder map and Yosys's own ABC pass turned off
(``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``), flat, and with ``DFFHQx4`` added to
``DONT_USE_CELLS`` on make's command line so that every flop maps to ``DFFHQN``. The top was
synthesized with ``lce_slice`` as a black box. Every ``ICGx1`` instance of the ``lce_clock_gate``
wrapper came through, although the platform lists ICG cells as don't-use: the list only stops ABC from
choosing them.

The slice was synthesized twice, once with 8 line contexts and again after the RTL moved to 12. Cell
counts are Yosys's ``stat`` of the netlist. Logic cells leave out buffers and tie cells, as the size
check does.

=====================  ===========  ===========  ===========  ============
figure                 slice, 8     slice, 12    top          planned
=====================  ===========  ===========  ===========  ============
standard cells         15,836       20,382       63,163       24,000 / 16,000
logic cells            14,758       18,996       58,286
flops (DFFHQN)         4,577        6,051        12,342
clock gates (ICGx1)    200          280          225
SRAMs                  4            4            3
cell area, um²         2,432        3,173        8,236       
SLVT share             13.6%        11.8%        16.5%        at most 32%
=====================  ===========  ===========  ===========  ============

The slice is below its estimate, and with the scan flops counted at ``SDFH`` area it sizes a core of
149.1 x 114.5 um at 54%, close to the planned 150 x 115 um. The top is about four times its estimate.
Its 58,286 logic cells are over the size check (1.5 times the cells setting of 32,000, that is 48,000),
and its flops sit mainly in the extractor (2,829), the dealer (2,183), the page pool (1,181), the four
lanes of feeders and spine stages (about 1,000 each) and the record output (965). This does not fit the
planned band and spine, which is taken up in the top's placement record.

Not checked here: equivalence and the size check itself, which belong to the sign-off runs.
