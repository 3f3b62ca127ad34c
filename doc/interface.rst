Amagasaki-LCE interface
=======================

This page gives what can be seen at the ports of ``lce_top`` and ``lce_slice``: signals, timing, the
control register and table map, the table encodings and the record format. It is written to verify from.
The block's operation is explained in the specification; numbers needed by a testbench are given here only.

Ports of lce_top
----------------

================  =====  ==========  =========================================================
signal            dir    clock       meaning
================  =====  ==========  =========================================================
clk               in                 core clock, 943.4 ps
rst_n             in     async       core reset, active low
s_axis_tdata      in     clk         64 bits, byte lane i on bits [8i+7:8i]
s_axis_tkeep      in     clk         8 bits, one per byte lane
s_axis_tlast      in     clk         last beat of a line
s_axis_tvalid     in     clk
s_axis_tready     out    clk         from a flop
m_axis_tdata      out    clk         128 bits, byte lane i on bits [8i+7:8i]
m_axis_tkeep      out    clk         16 bits
m_axis_tuser      out    clk         1 on the two header beats of a record
m_axis_tlast      out    clk         last beat of a record
m_axis_tvalid     out    clk
m_axis_tready     in     clk
s_axil_aclk       out                clk_axi forwarded, 1,886.8 ps
s_axil_aresetn    in     async       control reset, active low
s_axil_awaddr     in     clk_axi     16-bit byte address
s_axil_awvalid    in     clk_axi
s_axil_awready    out    clk_axi
s_axil_wdata      in     clk_axi     32 bits
s_axil_wstrb      in     clk_axi     4 bits
s_axil_wvalid     in     clk_axi
s_axil_wready     out    clk_axi
s_axil_bresp      out    clk_axi     2 bits
s_axil_bvalid     out    clk_axi
s_axil_bready     in     clk_axi
s_axil_araddr     in     clk_axi     16-bit byte address
s_axil_arvalid    in     clk_axi
s_axil_arready    out    clk_axi
s_axil_rdata      out    clk_axi     32 bits
s_axil_rresp      out    clk_axi     2 bits
s_axil_rvalid     out    clk_axi
s_axil_rready     in     clk_axi
scan_en           in     clk         scan shift enable, 0 in functional use
test_mode         in     clk         1 selects clk for every flop, 0 in functional use
scan_in           in     clk         11 bits, one per scan chain
scan_out          out    clk         11 bits, one per scan chain
================  =====  ==========  =========================================================

The AXI4-Lite master is clocked by ``s_axil_aclk``, and every ``s_axil_`` signal is timed against it.
``s_axil_aclk`` rises on the first ``clk`` edge after the divider starts and on every second ``clk`` edge
after that, so each rising edge of ``s_axil_aclk`` follows a rising edge of ``clk``.

Port timing in functional mode:

=============  ===========  ============  ======================================
interface      input delay  output delay  against
=============  ===========  ============  ======================================
s_axis\_       425 ps       425 ps        mean arrival of clk at port registers
m_axis\_       520 ps       520 ps        mean arrival of clk at port registers
s_axil\_       940 ps       940 ps        s_axil_aclk at its pin
rst_n, scan    30% of clk   30% of clk    mean arrival of clk at port registers
=============  ===========  ============  ======================================

Minimum delays are 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. In scan shift
every port has 3 ns each way against ``clk`` at 10 ns.

Clocks and resets
-----------------

Both resets are synchronized by two flops on ``clk``, because the control reset must take effect while
``clk_axi`` is stopped. A reset input must stay low for at least four ``clk`` cycles (``rst_n``) or eight
``clk`` cycles, four ``s_axil_aclk`` periods (``s_axil_aresetn``), so that its domain is in reset before the
input rises. A shorter pulse may be missed. The core reset is stretched to at least four ``clk`` cycles, and
the control reset lasts until at least four ``s_axil_aclk`` rising edges have passed with its cause
removed. A domain enters reset no later than the fourth rising edge of ``clk`` after its reset input falls.

While a domain is in reset, its ports accept nothing and offer nothing. ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 during a core reset. ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 from the control
reset's entry until it ends, including the first ``s_axil_aclk`` edges after the divider restarts, so a
response that was waiting at the reset is dropped and never offered again.

==========================  ================================================================
event                       effect
==========================  ================================================================
rst_n low, control running  Lines in flight, the line buffer, contexts, counters and the
                            sequence number are cleared. Tables keep their contents. A control
                            access is judged when it reaches the core domain. One whose work
                            there is done before the core reset asserts is answered normally.
                            One in flight when it asserts ends with SLVERR, and a write that ends
                            so may or may not have been performed. Accesses that reach the core
                            domain during the reset end with SLVERR without effect, and one
                            accepted after ``s_axis_tready`` has risen again is answered
                            normally. Control registers and ``s_axil_aclk`` run on.
s_axil_aresetn low          The control port and the core-side registers of the control unit
                            are cleared, and any response not yet given is dropped. A table
                            write that had reached the core domain may or may not be performed,
                            and is performed in all four slices alike or in none. Line traffic
                            and the counters are not affected.
both low                    Both of the above. The clock divider stops, with ``s_axil_aclk``
                            low, on the third ``clk`` edge after the later of the two inputs
                            falls, and restarts when either reset is released. The control
                            domain stays in reset until four ``s_axil_aclk`` edges after the
                            divider restarts, so it is always reset, whatever the order of
                            release.
==========================  ================================================================

The class map, transition table and field map have no reset. They are undefined after power-up until
loaded.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift ``test_mode`` is 1, every flop runs on
``clk`` and ``scan_en`` selects shift (1) or capture (0). Each chain runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 are in the slices (slice k holds chains 2k and 2k+1), chains 8 and 9 are
the top's core domain, and chain 10 is the control domain. The kit's scan flop has only an inverted
output, so a chain may invert. The integration notes give each chain's length and polarity. SRAM chip
enables are held off while ``scan_en`` is 1.

Line input
----------

A line is a sequence of beats ending with ``s_axis_tlast``. Byte lane 0 of the first beat is byte 0 of the
line. The allowed ``s_axis_tkeep`` values are all ones on a beat without ``tlast``, and ``2^k - 1`` with
k from 0 to 8 on a ``tlast`` beat. A line of length 0 is a single ``tlast`` beat with ``tkeep`` 0.

Other values are handled as follows, and mark the line with the status bit ``keep_error``. On a beat
without ``tlast`` all eight bytes are taken whatever ``tkeep`` says. On a ``tlast`` beat the bytes taken
are those from lane 0 up to the first lane whose ``tkeep`` bit is 0.

A line longer than 1,024 bytes is cut at 1,024 bytes: the rest of its beats are accepted and dropped,
the line is classified on its first 1,024 bytes and marked ``truncated``.

``s_axis_tready`` is 0 during a core reset, while the line buffer has no free page for the next word, and
while a line's last beat waits for room in the dealer's queue of eight lines. The queue fills only when
every context of the four slices holds a line, so with the output stopped the block takes at least 58
complete lines before this applies (48 in contexts, eight queued, one waiting to be queued and the one
whose last beat waits). A line is dealt to a slice only after its ``tlast`` beat has been taken.

Record output
-------------

Every line gives exactly one record. A record is two header beats followed by the line's fields packed
back to back from byte lane 0 of the third beat. Records leave in the order in which their slices finish
the lines, so the sequence number must be used to match them with lines.

==========  ======================================================================
header bit  field
==========  ======================================================================
15:0        sequence number: lines counted in arrival order from 0 after core
            reset, modulo 65,536
23:16       template number (0 for an unmatched line)
31:24       status: [0] matched, [1] truncated, [2] range_error, [3] keep_error,
            [7:4] zero
43:32       line length in bytes, 0 to 1,024
47:44       zero
52:48       field count, 0 to 16
63:53       zero
255:64      field length i (12 bits) at [75+12i:64+12i], for i from 0 to 15,
            zero for i at or above the field count
==========  ======================================================================

Beat 0 carries header bits [127:0] and beat 1 carries [255:128]. Both have ``tuser`` 1 and ``tkeep`` all
ones. Field data beats have ``tuser`` 0 and ``tkeep`` all ones, except the last beat, whose ``tkeep`` has
its low n bits set for the n bytes it carries. If the fields hold no bytes, the record ends on beat 1 with
``tlast``. Lanes whose ``tkeep`` bit is 0 carry 0.

``m_axis_tready`` may change in any cycle. A beat is taken on an edge where ``tvalid`` and ``tready`` are
both 1, and the next beat, if any, is presented in the same cycle. ``m_axis_tvalid`` may fall between the
beats of a record.

Fields
~~~~~~

The field map gives each template sixteen descriptors. Descriptor i has a start boundary index in bits
[3:0] and an end boundary index in bits [7:4]. The template's fields are descriptors 0 up to, not
including, the first descriptor whose two indices are equal, so a template has 0 to 16 fields.

For a matched line, field i lies between the boundaries that its descriptor names. With S and E the
11-bit values of those boundaries and L the line length, the field starts at s = (S + 1) mod 2,048 and
ends before e = E. Let p be the end of the last earlier field that holds at least one byte (0 for the first
field). The field is bytes s to e - 1 of the line if

- e is at most L,
- s is at most e, and
- s is at least p.

Otherwise its length is 0 and the record's status bit ``range_error`` is set. A boundary that no capture
loaded holds 2,047, so an uncaptured end boundary always breaks the first rule, and an uncaptured start
boundary starts the field at byte 0.

An unmatched line has template 0 and one field, the whole line (bytes 0 to L - 1).

Table encodings
---------------

Class map
~~~~~~~~~

256 entries of 4 bits: byte value b has class ``class_map[b]``. All sixteen classes are used by bytes.

Transition table
~~~~~~~~~~~~~~~~

8,192 entries of 16 bits, one for each state s (0 to 511) and class c (0 to 15). State 0 is the start
state of every line.

=====  =================================================
bits   field
=====  =================================================
8:0    next state
9      capture: load the named boundary with the offset
13:10  boundary index
15:14  two bits of the state's end word
=====  =================================================

The end word of a state has the same layout as an entry, with accept in bit [0], the template number in
[8:1], capture in [9], the boundary index in [13:10] and zeros in [15:14]. The entries of classes j and
8 + j both carry end-word bits [2j+1:2j] in their bits [15:14], for j from 0 to 7. Software must write
the same end word into both halves. Which half the end-of-line step reads depends on traffic, so a state
whose halves differ gives either end word.

Stepping a byte at offset o (0 for the first byte) in state s reads entry (s, class_map[byte]). If capture
is set, boundary[index] takes o. The state becomes next state. After the last byte the end-of-line step
reads the end word of the state. If its capture is set, boundary[index] takes L. If accept is set, the line
matches the template number, otherwise it is unmatched. All sixteen boundaries hold 2,047 when a line
starts. A boundary captured twice keeps the later value.

Field map
~~~~~~~~~

256 rows of 128 bits, one per template. Descriptor i is in bits [8i+7:8i] of its template's row.

Control map
-----------

The control port decodes a 16-bit byte address. Each access is one 32-bit word, and the address's two low
bits are ignored.

===============  ==================  =====  ==============================================
address          target              clock  access
===============  ==================  =====  ==============================================
0x0000 - 0x3FFF  transition table    core   write to all four slices, read from selected
0x4000 - 0x407F  class map           core   write to all four slices, read from selected
0x5000 - 0x5FFF  field map           core   read and write
0x6000           ID                  axi    read only, 0x4C43_4501
0x6004           SLICE_SELECT        axi    bits [1:0], read and write, reset 0; bits [31:2] read 0
0x6008           STATUS              axi    bit [0]: core domain in reset, read only
0x6010           LINES               core   lines received, read only
0x6014           RECORDS             core   records sent, read only
0x6018           UNMATCHED           core   unmatched records sent, read only
0x601C           TRUNCATED           core   truncated lines received, read only
0x6020           KEEP_ERRORS         core   lines with keep_error received, read only
0x6024           RANGE_ERRORS        core   records sent with range_error, read only
0x6028           FREE_PAGES          core   free pages of the line buffer, read only
===============  ==================  =====  ==============================================

The counters are 32 bits, wrap, and are cleared by a core reset. A write to a read-only register is
ignored and answered OKAY.

LINES, TRUNCATED and KEEP_ERRORS count a line when its last beat leaves the line input's two-beat buffer,
two ``clk`` cycles after the port takes that beat while the input runs. While ``s_axis_tready`` is 0 they
can trail the lines taken at the port by up to two. RECORDS, UNMATCHED and RANGE_ERRORS count a record two
``clk`` cycles after its first beat enters the record pipeline, which holds five beats, and one cycle
before that beat can be offered at ``m_axis``. While ``m_axis_tready`` is 0 they can lead the records
taken there by up to three.

FREE_PAGES counts a page free once the extractor has read its last word. The extractor reads every word of
a line, also those after the last field, about one word every three ``clk`` cycles, and a write to the same
bank delays a read by a cycle. A line's pages are therefore all free within 120 ``clk`` cycles of its
record's last beat, the longest case being a 1,024-byte line whose only field is byte 0.

Table words
~~~~~~~~~~~

Transition table word w (byte address 4w) holds entries 2w in bits [15:0] and 2w + 1 in bits [31:16], where
entry number n is state × 16 + class. Class map word k (0x4000 + 4k) holds the classes of bytes 8k to
8k + 7, byte 8k + j in bits [4j+3:4j]. Field map word w (0x5000 + 4w) holds descriptors 4(w mod 4) to
4(w mod 4) + 3 of template w / 4, descriptor 4(w mod 4) + j in bits [8j+7:8j].

The transition table and the field map are stored in rows of four words. A write of word 0, 1 or 2 of a row
is held in a staging register for that word position, and a write of word 3 writes the whole row, from
the three staged words and itself, to the row that word 3 addresses. Software must therefore write words 0
to 2 of a row before word 3. The transition table and the field map have staging registers of their own.
A staged word stays until the next write of its word position, through either reset, and is undefined
after power-up. A read returns the stored row's word and never a staged word. Class map writes take effect
at once.

Responses
~~~~~~~~~

===========  ================================================================================
response     when
===========  ================================================================================
OKAY (0)     otherwise
SLVERR (2)   ``s_axil_wstrb`` is not 0xF (nothing is written); an access to a core-domain address
             while the core domain is in reset, or in flight when the core reset asserts
DECERR (3)   the address is in none of the ranges above (nothing is written; a read gives 0)
===========  ================================================================================

DECERR comes before SLVERR: a write with ``s_axil_wstrb`` other than 0xF to an address in no range gets
DECERR, and one to a read-only register gets SLVERR.

Handshakes
~~~~~~~~~~

The control port handles one access at a time. A write is accepted when both ``s_axil_awvalid`` and
``s_axil_wvalid`` are 1, with ``s_axil_awready`` and ``s_axil_wready`` 1 in the same cycle. A read is
accepted with ``s_axil_arready``. When a write and a read are both presented to an idle port in the same
cycle, the write is accepted first. ``s_axil_bvalid`` and ``s_axil_rvalid`` stay 1 until the matching
ready, and the port accepts the next access only after the response has been taken. ``s_axil_bready`` and
``s_axil_rready`` may be held at 1. Every access is answered within 64 cycles of ``s_axil_aclk``.

Where requests meet
-------------------

================================================  ==============================================
case                                              outcome
================================================  ==============================================
table write during line traffic                   allowed. A line that is stepped while its
                                                  entries change may see old and new entries in
                                                  any mix. Lines stepped entirely after the write's
                                                  response see only the new entries.
transition table access against a lookup          the access takes the SRAM bank and the lookup
                                                  waits one cycle; order as seen at the records is
                                                  as above
read of a row whose words 0 to 2 are staged       returns the stored row, not the staged words
field map write during traffic                    a record whose header has been built uses the
                                                  old row, a later one the new row
results of several slices in one cycle            taken at most one per cycle, round-robin in slice order
                                                  from the slice after the last one taken; within
                                                  a slice the order in which finished contexts
                                                  leave is free, but no context leaves twice while
                                                  another finished context waits
write and read presented together                 the write first
access to the core domain at a core reset         SLVERR, as above
access in flight at a control reset               no response; the next access after the reset
                                                  is answered normally
line input at a core reset                        ``s_axis_tready`` falls; a partly received line
                                                  is lost, and the first beat after the reset
                                                  starts a new line
================================================  ==============================================

Match slice ports
-----------------

``lce_slice`` has the parameter ``CONTEXTS`` (6 to 12, default 12). Every signal is timed on ``clk``.
``rst`` is synchronous and active high.

===============  =====  ========================================================================
signal           dir    meaning
===============  =====  ========================================================================
clk, rst         in     clock, reset
scan_en          in     scan shift enable
scan_in[1:0]     in     scan chains
scan_out[1:0]    out
feed_valid       in     a beat for one context
feed_context     in     4 bits, context number below CONTEXTS
feed_first       in     first beat of a line: the context starts the line
feed_last        in     last beat of a line
feed_count       in     4 bits, bytes in the beat, 0 to 8, in lanes 0 to count - 1; 8 on every
                               beat without feed_last
feed_data        in     64 bits, byte lane i on bits [8i+7:8i]
credit_valid     out    one credit returned for credit_context
credit_context   out    4 bits
result_valid     out    a line has ended, held until taken
result_context   out    4 bits
result_match     out    the end word's accept bit
result_template  out    8 bits, the end word's template number
result_bound     out    176 bits, boundary i (11 bits) on [11i+10:11i]
result_ready     in     the result is taken on an edge where valid and ready are 1
cfg_valid        in     one table access
cfg_write        in     1 for a write
cfg_addr         in     13 bits: [12] = 0 transition table word [11:0], [12] = 1 class map word [4:0]
cfg_wdata        in     32 bits
cfg_rvalid       out    read data valid, a fixed number of cycles (at most 8) after the read
cfg_rdata        out    32 bits
===============  =====  ========================================================================

A context holds up to two beats, and each context starts with two credits after reset. The sender sends
a beat only against a credit. A beat leaves its context's queue when its last byte step issues, or, for a
beat with ``feed_last``, when the end-of-line step issues. Each beat that leaves returns one credit.
``credit_valid`` returns one credit a cycle, so credits that fall due together are returned in
later cycles, and none is lost. A line is fed to a free context only, and a context is free again when
its result has been taken. A beat with ``feed_count`` 0 is allowed only as the single beat of a line of
length 0.

The slice accepts one table access per cycle. A transition table word is staged or written as described
under Table words. A class map write takes effect on the next cycle. A transition table access takes the
SRAM bank ahead of any lookup in the same cycle. A read presented after a table write returns the new
word, and steps issued two or more cycles after a write use the new entry.
