Amagasaki-LCE specification
===========================

Amagasaki-LCE classifies log lines against up to 256 templates and sends the fields of each line on as a
record. A line of up to 1,024 bytes comes in from the decompressor on a 64-bit AXI4-Stream port and is
written into a 16 KB line buffer. Once the whole line is in, the top deals it to one of four identical
match slices. The slice runs the line's bytes through a DFA of up to 512 states and returns the number of
the template that matched, together with up to sixteen field boundaries. The top looks up that template's
field map, cuts the fields out of the line buffer and sends them as a record on a 128-bit AXI4-Stream
port. The tables are loaded over a 32-bit AXI4-Lite port that runs at half the core clock.

The block runs at 1.06 GHz in ASAP7. Each slice steps one byte a cycle, so the four slices together take
4 bytes a cycle, about 34 Gb/s. The ingest chip carries four copies of the block.

The ports, the control map, the table encodings and the record format are given in the interface
description. Here we explain how the block works inside and how it is built.

Data flow
---------

Let's follow one line through the block::

    2024-05-01 12:00:07 sshd[311]: user="" port=22 from 10.0.0.7

The line is 60 bytes long, so it arrives as seven full beats and a last beat of four bytes with
``s_axis_tlast``. ``lce_line_in`` counts the bytes and packs them into 32-byte words, and
``lce_line_buffer`` writes the words into a page of 128 bytes that ``lce_page_pool`` hands out. The whole
line fits in one page (two words). When the last beat has been taken, the line's descriptor joins the
dealer's queue. The descriptor holds the first page, the length, the sequence number and the status flags
found on input.

``lce_dealer`` gives the line to a free context of the slice that holds the fewest lines, and keeps the
descriptor under that slice and context. That slice's ``lce_feeder`` reads the line out of the buffer in
8-byte beats and sends them up the spine against credits. In the slice, the context steps its DFA once
for each byte and once more at the end of the line. Say the line matches template 5, whose fields are the
date, the time, the process number, the user, the port and the address. The slice returns template 5 and
the offsets of the delimiters around each field.

``lce_result_arb`` takes the result. ``lce_extract`` reads template 5's row of the field map, works out
the six field ranges, builds the two header beats and reads the line's two words again. Its crossbar
packs the 31 field bytes into two beats behind the header, and ``lce_record_out`` sends the four beats up
the spine to the north edge. The line's page then goes back to the pool.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - job
   * - ``lce_clock_reset``
     - top
     - divide-by-2 flop for ``clk_axi``, test clock mux, reset synchronizers and reset distribution
   * - ``lce_line_in``
     - top
     - AXI4-Stream slave, byte count, truncation at 1,024 bytes, packing into 32-byte words, sequence
       numbers
   * - ``lce_page_pool``
     - top
     - free map of 128 pages of 128 bytes, next-page link table
   * - ``lce_line_buffer``
     - top
     - two 256x256 SRAM banks (even and odd words), arbitration of the write, feed and extract ports
   * - ``lce_dealer``
     - top
     - queue of complete lines, choice of slice and free context, descriptor table per slice and context
   * - ``lce_feeder``
     - top, one per slice
     - read pointer and credit count of each context, 8-byte beats from line buffer words
   * - ``lce_spine_stage``
     - top, one per slice
     - interface registers in the spine beside the slice's pins, clocked from the slice's tap
   * - ``lce_result_arb``
     - top
     - round-robin choice among the four result ports
   * - ``lce_extract``
     - top
     - field map read, field ranges, header, line buffer reads, 32-to-16-byte crossbar, page release
   * - ``lce_record_out``
     - top
     - pipeline up the spine, AXI4-Stream master at the north edge
   * - ``lce_ctrl``
     - top
     - AXI4-Lite slave on ``clk_axi``, status and counters, table access into the core domain
   * - ``lce_slice_feed``
     - slice
     - byte queues, credits owed
   * - ``lce_class_map``
     - slice
     - 256 four-bit classes in flops
   * - ``lce_scheduler``
     - slice
     - choice of the byte step and the end-of-line step in each cycle
   * - ``lce_dfa_table``
     - slice
     - four 256x128 SRAM banks, entry select, bank select, end word gathering
   * - ``lce_context``
     - slice
     - state, offset, boundaries and flags of each context
   * - ``lce_result``
     - slice
     - choice among finished contexts, result port
   * - ``lce_slice_cfg``
     - slice
     - table access port, row staging

SRAMs, clock gates and synchronizers are used only through their wrappers (``lce_sram_256x256``,
``lce_sram_256x128``, ``lce_clock_gate`` and ``lce_sync``). The test clock mux is a single kit cell in
``lce_clock_mux``, so that ``clk_axi`` can be defined at its output pin.

Match slice
-----------

A slice holds ``CONTEXTS`` line contexts (8 planned, 6 to 12 allowed once the first synthesis has given
the real cell count). Each context holds one line at a time.

====================  ========  ================================================================
context register      bits      use
====================  ========  ================================================================
state                 9         DFA state, 0 at the start of a line
offset                11        offset of the next byte to step, equal to the line length at the
                                end
boundary 0 to 15      16 x 11   offsets of captured delimiters, 2,047 when the line starts
byte queue            2 x 69    two beats with their byte counts and ``feed_last`` flags
end word              9         accept and template number from the end-of-line step
flags                 3         busy, step in flight, finished
credits owed          2         beats that have left the queue and not yet been credited
====================  ========  ================================================================

A context costs roughly 1,200 cells, and the contexts are the largest part of a slice.

The DFA loop
~~~~~~~~~~~~

A step of a context goes once round a loop of four pipeline stages. The next step of the same context
needs the state that this step produces, so the loop can't be cut shorter by pipelining. Instead, several
contexts take turns.

=======  =====  ===================================================  ==========================================
stage    cycle  work                                                 registered at the end
=======  =====  ===================================================  ==========================================
issue    t      The scheduler picks a byte step and, beside it, at   each chosen context's number, state,
                most one end-of-line step of another context.        offset and head byte
address  t+1    The class map gives the byte's class. Bank, row and  row address and chip enable of each bank
                chip enables are formed.                             needed (at the SRAM pins)
read     t+2    The banks read their rows. Entry and bank select     the byte step's entry, the end word
                give the byte step's entry, and the end word is
                gathered from the end-of-line step's row.
update   t+3    The byte step's context takes its next state and     context registers
                capture. The end-of-line step's context takes its
                capture and its result.
=======  =====  ===================================================  ==========================================

A context can issue again at t+4, so it steps at most once every four cycles. Four contexts that have
bytes waiting are enough to fill all the issue slots, and the slice then steps one byte a cycle. We plan
eight contexts so that the slots stay full while a finished context waits for its result to be taken and
for a new line. A byte step reads entry (state, class) in bank {state[8], class[3]}, row state[7:0], and
entry class[2:0] within the 128-bit row.

A capture loads the boundary that the entry names. On a byte step it loads the byte's offset, and on the
end-of-line step it loads the line length. The context's boundaries are all set to 2,047 when the line's
first beat arrives.

End-of-line steps
~~~~~~~~~~~~~~~~~

After its last byte, a context needs its state's end word, which says whether the line is accepted, for
which template, and whether one more boundary is captured at the line length. The end word is spread over
bits [15:14] of the state's entries. Entries j and 8+j both carry end-word bits [2j+1:2j], so each half
of the state's entries (classes 0 to 7 in one bank, 8 to 15 in the other) holds the whole end word. The
end-of-line step reads one row, takes bits [15:14] of its eight entries and puts them together.

The end-of-line step issues beside a byte step and takes no issue slot. Its bank is chosen in stage 2,
once the class map has given the byte step's class. It reads bank {state[8], not class[3]}, with class[3]
taken from the byte step beside it. When the two contexts' state[8] differ, the banks differ anyway. When
they are equal, the two steps read opposite halves of the same state range. So the two never collide.
With no byte step beside it, the end-of-line step reads the lower half.

For example, context 2 is in state 300 and steps the byte ``7`` (class 1), while context 6, in state 262,
has just finished its last byte. Both states have state[8] = 1. The byte step reads bank {1, 0} = 2, row
44. Context 6's end-of-line step reads bank {1, 1} = 3, row 6, in the same cycle.

The earlier plan kept the end word in the upper half only and let an end-of-line step go beside a byte
step only when their banks differed. The scheduler would have needed the byte step's bank at issue, a
cycle before the class map gives it. End-of-line steps would then have waited and taken byte slots, so a
line of L bytes cost L + 1 slots. Four slices then step 4,000 L / (L + 1) bytes per 1,000 cycles, which
is 3,938 for 64-byte lines and 3,984 for 256-byte lines, both short of the goal. With the end word in
both halves a line costs exactly L slots.

Scheduling rules
~~~~~~~~~~~~~~~~

The scheduler applies these rules in each cycle:

- The byte step goes, round-robin, to a context that has a byte waiting and no step in flight.
- The end-of-line step goes, round-robin, to a context whose last byte step has been updated and whose
  last beat (``feed_last``) is in its queue. There is at most one a cycle.
- A zero-length line has only its end-of-line step, which reads state 0's end word.
- When a table access arrives, the scheduler issues nothing in that cycle, and the access has the SRAM
  pins in stage 2. Steps that were ready issue one cycle later.

Feed and credits
----------------

The dealer keeps a queue of complete lines and counts the lines that each slice holds, from dealing until
the result has been taken. It gives the line at the head of the queue to the slice with a free context
that holds the fewest lines, and there to the lowest-numbered free context. Slices that hold equally few
lines take turns in the order 0, 1, 2, 3, starting after the slice dealt to last. It deals at most one
line a cycle. The line's descriptor stays in the dealer's table under that slice and context until the
slice's result for it has been taken.

The count matters once the line buffer is full. The buffer then holds about 40 lines in the slices, and
new lines enter only as pages are freed. Dealt strictly in turn, a slice that happens to draw several short
lines in a row soon holds only two or three, while the buffer is held by the other slices' long lines,
and its issue slots go empty until it gets new lines. Dealing to the slice that holds the fewest keeps
every slice at six lines or more in the workload run.

Each slice has a feeder, which keeps for each context a read pointer (page and offset), the bytes left
and a credit count. Each context starts with two credits after reset, matching the slice's two-beat
queue. In each cycle the feeder picks, round-robin, a context with a credit and bytes left, reads the
line buffer word that holds its next 8 bytes and sends them as one beat. The first beat of a line carries
``feed_first``, and the last carries ``feed_last`` and the count of bytes it holds. A zero-length line is
one beat with a count of 0.

A beat leaves the slice's queue when its last byte step issues. A beat with ``feed_last`` leaves when the
end-of-line step issues, because the context's line is not finished until then. In one cycle a byte step
of one context and an end-of-line step of another may each release a beat, but the slice has one credit
port. So each context counts the credits it owes, and the slice returns one credit a cycle, round-robin
over the contexts that owe one. For example, in cycle t context 3 issues the last byte of a beat and
context 5 issues its end-of-line step. Both owe one credit. One is returned in cycle t+1 and the other in
cycle t+2, and neither is lost. A context owes at most two credits because it holds at most two beats.

Two beats are enough to keep a context busy. A full beat lasts at least 32 cycles, because a context
steps at most once every four cycles, so the second beat covers any credit round trip shorter than that.
The round trip runs through the spine stage each way, the feeder's choice and the line buffer read, and
is well under 32 cycles.

Line buffer and pages
---------------------

The line buffer holds 512 words of 32 bytes in two banks, with even words in one and odd words in the
other. It is divided into 128 pages of four words, and a line takes as many pages as it needs, at least
one and at most eight (for a line cut at 1,024 bytes). The word address is the page number times four
plus the word within the page, and its low bit selects the bank. ``lce_page_pool`` keeps a free map and a
link table that gives each page's successor, so a line's pages need not be contiguous. A line holds its
pages until its record has been read out, and pages are freed in any order. ``s_axis_tready`` falls when
no page is free for the next word.

Each bank takes one access a cycle. The write always goes first, because the input has only a skid
buffer. The extractor comes next, and the four feeders share what is left round-robin. The load is well
within the two banks:

==========  ============================  ===============================================
port        words a cycle                 reason
==========  ============================  ===============================================
write       0.25                          8 bytes a cycle at the input's peak
feed        0.5                           4 bytes a cycle in 8-byte beats, and each beat
                                          reads its word again
extract     up to 0.5                     16 bytes a cycle on the output at most
total       1.25                          against 2
==========  ============================  ===============================================

Capacity
~~~~~~~~

With k contexts active in a slice (k at least four), each context gets one byte step in k cycles, so a
line of L bytes stays about kL cycles in its slice. Lines arrive at 4/E[L] a cycle for the four slices.
By Little's law the bytes held for lines in the slices are

    4/E[L] x E[L x kL] = 4k E[L²]/E[L].

For lengths uniform from 1 to 511, E[L] is 256 and E[L²] is 87,296, so each active context holds 341
bytes on average. At k = 8 that is 10.9 KB. Each resident line also leaves part of its last page empty,
on average 58 bytes when weighted by the time the line stays, and the 32 resident lines leave about 1.9
KB. The lines in the slices therefore hold about 100 of the 128 pages (16 KB). The rest holds lines being
written, lines queued for dealing and lines being extracted. When the buffer fills, ``s_axis_tready``
falls and fewer contexts are active. The rate holds while at least four contexts per slice are active,
which needs less than half of the buffer. Lines of 1 to 127 bytes take one page each, or 32 pages with
eight contexts active.

Results and records
-------------------

When a context's end-of-line step has been updated, the context is finished and holds its result.
``lce_result`` offers the finished contexts one at a time, round-robin, and holds ``result_valid`` until
the top takes the result. In the top, ``lce_result_arb`` takes the results one at a time, round-robin in
slice order from the slice after the one taken last, and frees the context for a new line once it has
read the line's descriptor.

``lce_extract`` takes the line's descriptor from the dealer's table and reads the template's row of the
field map. An unmatched line gets a single field, the whole line. The extractor works out each field's
range by the rule given under Fields below, builds the two header beats and then reads the line's words
once, in order, cutting the fields out as the words pass. The extractor reads about one word every three
cycles, about 10.5 bytes a cycle, which is more than twice the average input. When a field map access from
the control port meets an extractor read, the access goes first and the extractor waits one cycle.

The record's bit positions are given in the interface description (Record output). The fields are packed
back to back, so a field can start anywhere inside a beat. The crossbar builds each 16-byte beat from the
field bytes held back from before and the next field bytes read from the line buffer. With the example
line, template 5's six fields hold 31 bytes:

====  =====  ====================================================  =====================
beat  tuser  contents                                              tkeep
====  =====  ====================================================  =====================
0     1      header bits [127:0]                                   all ones
1     1      header bits [255:128]                                 all ones
2     0      ``2024-05-01`` and ``12:00:`` (line bytes 0 to 9 and  all ones
             11 to 16)
3     0      ``07``, ``311``, ``22`` and ``10.0.0.7`` (line bytes  low 15 bits, with
             17, 18, 25 to 27, 44, 45 and 52 to 59)                ``m_axis_tlast``
====  =====  ====================================================  =====================

The header gives the line length of 60 and six fields of 10, 8, 3, 0, 2 and 8 bytes. Word 0 (bytes 0 to
31) holds 21 field bytes. Sixteen of them fill beat 2, and five are left over. Word 1 holds the other 10,
which join the five left over in beat 3. The empty user field takes no byte, and its length of 0 in the
header is what tells it apart.

``m_axis_tready`` drives the load enables of the output stage directly, because a registered ready would
present a taken beat again. The record pipeline behind that stage climbs the spine against credits, so no
ready runs back down the spine.

Fields
------

The field range rule is given in the interface description (Fields). A field lies strictly between its
two boundaries, it must end inside the line, and it must not start before the end of an earlier field
that holds bytes. A field that breaks the rule is sent with length 0, and the record is marked
``range_error``. With the example line the slice captures these boundaries:

========  ======  ====================================
boundary  offset  delimiter
========  ======  ====================================
0         10      space after the date
1         19      space after the time
2         24      ``[``
3         28      ``]``
4         36      opening quote
5         37      closing quote
6         43      ``=`` after ``port``
7         46      space after the port
8         51      space after ``from``
9         60      end of line (the line length)
10 to 15  2,047   never captured
========  ======  ====================================

Template 5's descriptors name the boundary pairs (15, 0), (0, 1), (2, 3), (4, 5), (6, 7) and (8, 9), and
its seventh descriptor is (0, 0), which ends the list. Three cases are worth a closer look:

- The date starts at byte 0. Its start boundary 15 was never captured and holds 2,047, and
  (2,047 + 1) mod 2,048 is 0. So a field at the start of a line needs no capture and no special case.
- The user field (``user=""``) lies between boundaries 4 and 5, at offsets 36 and 37. It starts at 37
  and ends before 37, so it is empty and correct. One step can't capture both ends of an empty field,
  which is why a field is bounded by two delimiters rather than by its own first and last bytes.
- Suppose the template makes ``port=22`` optional, and a line comes without it. The line still matches,
  but boundaries 6 and 7 are never captured. The port field's end is then 2,047, past the line's end, so
  the port field is sent with length 0 and the record is marked ``range_error``. The address field after
  it is unaffected, because the port field holds no bytes and so does not move the point that the next
  field must start from.

Without the rule, the last case gave a field of about 2,047 bytes that ran past the line into pages of
other lines.

Tables
------

The class map is a flop table of 256 four-bit entries, and bytes may use all sixteen classes. The
transition table holds one 16-bit entry for each of the 512 states and 16 classes, 8,192 entries in all.
Its layout and the end word's layout are given in the interface description (Transition table). The four
SRAM banks split it as follows:

====  ===========  =======  =========================================
bank  states       classes  position
====  ===========  =======  =========================================
0     0 to 255     0 to 7   row = state[7:0], entry c in bits
1     0 to 255     8 to 15  [16(c mod 8)+15 : 16(c mod 8)]
2     256 to 511   0 to 7
3     256 to 511   8 to 15
====  ===========  =======  =========================================

A row of one bank is four consecutive control words, and ``lce_slice_cfg`` writes it when word 3 arrives.

Worked example of one state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

State 300 is the state in which template 5 reads the address at the end of the example line. Digits
(class 1) and ``.`` (class 2) stay in state 300, and the other classes go to state 511, a dead state that
accepts nothing. When the line ends in state 300, the line matches template 5 and boundary 9 takes the
line length. The end word is therefore accept 1, template 5, capture 1 and boundary index 9, which is
0x260B. Its two-bit pieces for j = 0 to 7 are 3, 2, 0, 0, 2, 1, 2 and 0.

=====  ====  ======  ==========  =======  =====  ===========
class  bank  entry   next state  capture  index  bits [15:14]
=====  ====  ======  ==========  =======  =====  ===========
0      2     0xC1FF  511         0        0      3
1      2     0x812C  300         0        0      2
2      2     0x012C  300         0        0      0
3      2     0x01FF  511         0        0      0
4      2     0x81FF  511         0        0      2
5      2     0x41FF  511         0        0      1
6      2     0x81FF  511         0        0      2
7      2     0x01FF  511         0        0      0
8      3     0xC1FF  511         0        0      3
9      3     0x81FF  511         0        0      2
10     3     0x01FF  511         0        0      0
11     3     0x01FF  511         0        0      0
12     3     0x81FF  511         0        0      2
13     3     0x41FF  511         0        0      1
14     3     0x81FF  511         0        0      2
15     3     0x01FF  511         0        0      0
=====  ====  ======  ==========  =======  =====  ===========

State 300 is 0x12C, so its entries sit in row 44 of banks 2 and 3. Entry number 300 x 16 + 1 = 4,801 is
the upper half of control word 2,400, at byte address 0x2580. An end-of-line step in state 300 reads row
44 of bank 2 or 3, and either gives 0x260B.

Template 5's field map row holds the descriptors 0x0F, 0x10, 0x32, 0x54, 0x76 and 0x98 followed by zeros.
Its four control words, at 0x5050 to 0x505C, are 0x5432100F, 0x00009876, 0 and 0.

Clocks and resets
-----------------

``clk`` is the core clock. ``clk_axi`` is made by a divide-by-2 flop in ``lce_clock_reset`` and is
synchronous to ``clk``, so paths between the two domains are timed like any others. It leaves the block
as ``s_axil_aclk``, so the AXI4-Lite master outside runs on the same phase as the control registers. A
test clock mux after the divider selects ``clk`` when ``test_mode`` is 1.

Each reset input is synchronized by a two-flop ``lce_sync`` on ``clk`` and then stretched, so that a pulse
that the synchronizer sees keeps its domain in reset for at least four cycles of that domain's clock. A
pulse that spans no rising edge of ``clk`` is never seen, so each input has a minimum low time, long enough
for its domain to be in reset before the input rises: four ``clk`` cycles for ``rst_n`` and eight for
``s_axil_aresetn``. Resets are applied synchronously, because the kit's scan flop has no asynchronous
reset. While a domain is in reset its ports hold ready and valid low.

Core reset
~~~~~~~~~~

The stretched core reset is registered once more before any core flop uses it. The top's logic takes it
from a register in ``lce_clock_reset``, and each slice takes it from a register in its spine stage that
is loaded from the same stretched signal. All core flops therefore enter and leave reset on the same
``clk`` edge. This matters because the feeders' credit counts and the slices' queues must start together,
and a result must never meet a descriptor table that has already been cleared. The spine stage's register
sits beside the slice's ``rst`` pin, so the pin's budget is the same in all four placements.

Control reset
~~~~~~~~~~~~~

The control reset is formed on ``clk``, not on ``clk_axi``, because ``clk_axi`` stops while both resets
are asserted. A reset held only in the control domain would get no edge then, and a power-up could leave
the control domain unreset. A ``clk`` register is set from the synchronized ``s_axil_aresetn`` and is
cleared only after four ``clk_axi`` rising edges have passed without it. A flop on ``clk_axi`` follows that
register, and the control logic is in reset while either of the two is set. The ``clk`` register is set
even while the divider is held, so the control logic is reset on the first ``clk_axi`` edges after the
divider restarts.

The port's flops can only be cleared by ``clk_axi``, and with both resets low the divider stops before it
gives them an edge. A response that was waiting at the reset, or a flop's value from power-up, would then
still be offered on the first ``s_axil_aclk`` edge after the restart, which is the edge at which the master
samples it. The port's ready and valid outputs are therefore the flops' values ANDed with the inverse of
the ``clk`` register, so they are 0 from the register's first edge, within four ``clk`` edges of
``s_axil_aresetn`` falling, until it clears. By then the flops have been cleared on at least three
``clk_axi`` edges, so no output changes when it clears, and the constraints give that path two ``clk``
cycles.

In the hardware ``clk_axi``'s tree is balanced to ``clk``'s, so on a ``clk`` edge at which ``clk_axi``
rises, a ``clk_axi`` flop takes a ``clk`` register's value from before the edge. RTL simulation gives it
the value from after the edge, because the divider's register changes first. Every ``clk`` register that
the control domain reads therefore changes only on ``clk`` edges at which ``clk_axi`` does not rise (the
divider is 1, or it is held), so that simulation and hardware agree. These are the control reset register,
which is set and counted on those edges, the response toggle of the control unit's core side, which waits
a cycle when a response is ready on any other edge, and the STATUS register's copy of the core reset. A
synchronized control reset that lasts one cycle and falls on a ``clk_axi`` edge is kept in a flag until
the next such edge, so that it is not lost.

Divider
~~~~~~~

The divider is held, with ``clk_axi`` low, only while both synchronized resets are asserted, so it stops
on the third ``clk`` edge after the later of the two inputs falls. When either synchronized reset is
released, ``clk_axi`` rises on the next ``clk`` edge and then on every second edge. A reset of one
domain alone therefore never stops ``clk_axi``, and the control domain keeps its clock through a core
reset.

At power-up both resets are low. The divider is held, and the control reset register is set on the first
``clk`` edges even though ``clk_axi`` is still, which closes the control port. Say ``rst_n`` is released
first. ``clk_axi`` starts as soon as the synchronized ``rst_n`` is released, and the core leaves reset a
few cycles later after its stretch and pipeline. The control domain now gets clock edges with its reset
asserted, and leaves reset four ``clk_axi`` edges after ``s_axil_aresetn`` has been released and
synchronized. If ``s_axil_aresetn`` is released first, ``clk_axi`` starts then and the control domain
still counts its four edges, so it is reset whatever the order.

The effect of each reset at the ports is given in the interface description (Clocks and resets).

Modes
-----

=====  ==========  ======================================  ==========================================
mode   ``clk``     held                                    timed
=====  ==========  ======================================  ==========================================
func   943.4 ps    ``test_mode`` = 0, ``scan_en`` = 0      ``clk``, ``clk_axi``, ``s_axil_aclk``
shift  10 ns       ``test_mode`` = 1                       ``clk`` for every flop, ``scan_en`` as a
                                                           timed input
=====  ==========  ======================================  ==========================================

Only ``test_mode`` is held in shift mode. ``scan_en`` is left free and carries the shift budget, so the
scan enable's paths and both the shift and the capture edges are timed. In shift mode the test clock mux
gives every flop of the control domain ``clk``, and ``clk_axi`` is not defined. Clock gates are ICG cells
whose test enable is ``scan_en``, and the SRAM wrappers hold the chip enables off while ``scan_en`` is 1.

Floorplan
---------

The outline is a rectangle with its south-east corner notched out for the decompressor. The slices sit in
two rows on either side of a vertical spine. The sizes below are estimates from the planned cell counts
and will be corrected after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - item
     - size
     - derivation
   * - slice core
     - 150 x 115 um
     - four 256x128 SRAMs of 16.72 x 84 um (5,618 um² together) and 24,000 cells at about 0.154 um²
       each (about 3,700 um²), at 54% utilization, near 1.3 to 1
   * - spine
     - 12 um wide
     - about 770 vertical tracks (M3 at 36 nm, M5 at 48 nm, M7 at 64 nm)
   * - channel between rows
     - 4 um
     - 12 um at most
   * - band
     - 158 x 117 um
     - two 256x256 SRAMs of 33.25 x 84 um and the 256x128 field map SRAM along the south edge, and
       the top's 16,000 cells, at about 51%
   * - notch
     - 152 x 128 um
     - about one sixth of the bounding box (16.0% as built), with its west face on the spine's east
       edge, so that the whole width of the spine reaches down into the band
   * - die bounding box
     - about 316 x 351 um
     - width of two slices and the spine with a narrow edge margin, height of the band, two slice rows
       and the channel

The east slices (1 and 3) are placed R0 and the west ones (0 and 2) MY, so that each slice has its pins
on its spine edge. The pins are on M4, and the clock pin is halfway up the spine edge. Inside a slice the
logic lies along the spine edge and the four SRAMs along the outer edge, flush with the core, as two
pairs whose pin edges face a shared channel. The DFA loop then runs from the logic to the SRAM pairs and
back within about 90 um.

The band holds the two line buffer SRAMs and the field map SRAM along its south edge. The line input sits
at the notch's west face next to the line buffer, and the AXI4-Lite slave sits at the west edge. The
dealer and feeders sit at the foot of the spine. The spine holds the four spine stages, the record
pipeline, the clock trunk's buffers and the result arbiter's job and grant registers, which stand just
below the record pipeline's high stage, at the height of the south slices' result pins and within
about 100 um of the north slices' ones. The four result buses then meet in the spine, and only the job
runs down to the extractor.

The buses between the band and the spine stages don't fit in the spine. At the foot of the spine the
feed, credit and table read buses of all four slices cross, 113 wires per slice, together with the
arbiter's job (about 190 wires), the shared table write bus and the record pipeline, about 850 wires.
They run on M7 over the west slices, with M6 jogs to the spine stages, because a slice uses nothing
above M5. At 64 nm that takes about 54 um of M7 over slice 0, where the buses start, and less between
the rows. With the arbiter at the foot, all four result buses (191 wires each) crossed there as well,
about 1,420 wires in all. The spine's own tracks are left to the record pipeline, the trunk and local
wiring.

Clock tree
----------

The top's clock is built by the H-tree stage (``flow/top_htree.tcl``, ``make top-htree``) on the
stitched placement. Every buffer is placed by query from the slices' boxes, their clock pins and the
centres of the sinks that it drives, and every net is made with plain database commands, so the tree
above the leaf trees stands exactly as listed below. The buffers in the table are
``BUFx12f_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - buffer
     - place
     - drives
   * - root
     - on the spine's centre line, 1.5 um above the ``clk`` pin at the foot of the spine
     - the trunk, the band's two heads and the divider's head
   * - trunk
     - on the spine's centre line, in the middle of the channel between the rows
     - the two row buffers and the north strip's two heads
   * - row, one a row
     - on the spine's centre line, level with the row's slice clock pins
     - the row's two taps
   * - tap, one a slice
     - 2 um from the spine's centre line on its slice's side, level with the slice's clock pin
     - the slice's ``clk`` pin and the two heads of that slice's spine stage
   * - head
     - at the centre of its sinks, or beside its tap for a spine stage
     - one leaf tree, or for the divider's head the divide-by-2 register and the test clock mux

Every register of the top hangs on one branch. A spine stage's register is clocked from its slice's
tap when it stands beside that slice, within 45 um of the spine's centre line and no more than 20 um
beyond the slice's top or foot. Any other register joins the band's branch when it lies below the
middle of the row channel and the north strip's branch above it. A register behind a clock gate takes
the gate's branch, and the gates of each branch hang on a head of their own, so that the flops behind
a gate, one gate and a second tree later, can be balanced apart from the ungated ones. The rule for
the spine stages matters because the placer sets a few stage registers far from their slice. In run 4
of the top, stage 2's configuration address copies stood beside the control slave at the band's west
edge and stretched that stage's leaf tree across the die (Top: first routing trials, Loads of the
spine).

The leaf trees are built by ``clock_tree_synthesis`` on the heads' nets, ``clk_axi`` and the clock
gates' outputs only, with a ``BUFx12`` root, ``BUFx4`` to ``BUFx12`` buffers and sink clustering. The
SRAMs come off ``clk`` before that, and afterwards each gets a ``BUFx4`` at its clock pin, fed from the
nearest inner net of the band's ungated tree. Left to the tree builder they would get a macro tree of
their own, clocked well ahead of the flops that drive their pins. The root, trunk, row and divider nets
get twice the width and spacing, and the global router keeps the clock nets above the leaves on M6 and
M7. Note that in the first routing trials the router dropped that rule on ``clk_trunk`` and other
H-tree nets to relieve congestion (Top: first routing trials, Congestion).

The tree is then balanced by measured arrival. Every core register of the top is aimed at the slices'
registers, that is at the taps' mean arrival plus the slice's own insertion, which the stage reads
from the clock tree path in the slice's timing view (the midpoint of its earliest and latest). The
stage measures the mean SS arrival of each branch with placement parasitics and inserts ``BUFx4``
delay buffers in up to six passes, measuring the delay of one buffer as it goes. The first passes
work on whole branches. An early branch gets delay buffers ahead of its head. A late band delays the
trunk instead, and with it the taps, because the band branches off at the root. The later passes work
leaf by leaf. A leaf buffer or clock gate that is still early gets a chain of delay buffers between it
and its own registers, so that leaves further down keep their arrival.

Run 7 of the top read the slice's views from its global route and run 8 those of the routed slice
(Top: first routing trials, Loads of the spine). Both are at SS with placement parasitics and the
SRAMs' typical-only views, so every figure below is an estimate.

=========================================  ==========  ===============  ===============
figure at SS, after the tree's repair      target      run 7            run 8
=========================================  ==========  ===============  ===============
spread of arrivals at the four slice taps  20 ps       6.7 ps           6.6 ps
mean arrival of ``clk``                                479 ps           430 ps
top's core registers                                   465 to 547 ps    not recorded
divider register                                       223 ps           not recorded
mean arrival of ``clk_axi``                            469 ps           not recorded
hold buffers                               under 10%   7.29%            7.17%
=========================================  ==========  ===============  ===============

The target scripts have not been run on either tree, so the skew over both levels and the insertion
delays against 595 and 420 ps are not measured yet. The skew script counts the divider register,
which is clocked early by design, among the core registers, so the skew target misses on it. That is
open.

The band branches off at the root, so the band's loads and the taps share only the root buffer.
On-chip variation on the unshared branches shows up as hold on band-to-spine paths in both modes, and
the tap-clocked spine stages keep it off the slice ports. The repair after the tree
(``flow/top_cts.tcl``) repairs hold at SS and FF together, 10 ps past zero, with setup judged at
``scan_en`` = 0 as sign-off times func. It may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
which the platform bars elsewhere, because ``BUFx2`` cells alone took the repair to its buffer limit.

Divider branch
~~~~~~~~~~~~~~

``clk_axi`` must reach ``lce_ctrl``'s core-side registers at the same time as ``clk`` does. Its 420 ps
insertion target counts from the test clock mux's output, where ``clk_axi`` is defined. A divider
clocked with the core registers would make ``clk_axi`` late by the divider, the mux and ``clk_axi``'s
own tree. The divide-by-2 register and the mux's ``clk`` input therefore hang on a branch of their own
from the root buffer. After each pass of the balance, the stage compares the mean arrival at
``clk_axi``'s registers with the core tree's mean at ``lce_ctrl``'s core-side registers and adds delay
buffers ahead of the divider's head for the difference. In run 7 the divider register was clocked at
223 ps and ``clk_axi``'s registers at 469 ps, so the divider, the mux and ``clk_axi``'s tree took about
250 ps. In shift mode the mux passes ``clk`` from the same branch, so the control registers are clocked
earlier than in func by the divider register's delay. That arrival has not been measured.

Because the divider takes the clock about 250 ps early, its data loads (its own next state and the AXI
edge registers) see hold misses. In run 3 hold repair answered them on the divided clock's own path,
with twelve buffers (366 ps) between the divider register and the mux, and ``clk_axi`` arrived at
948 ps (Top: first routing trials, Loads of the spine). The nets from the divider register to the mux
are now kept from repair, so those hold buffers go on the loads' own nets.

Hold between ``clk`` and ``clk_axi``, and between ``clk_axi`` and the forwarded ``s_axil_aclk``, is left
out of the flow's repair (``flow/top_corners.tcl``). With SS and FF loaded in one session, OpenSTA gives
``clk_axi`` the slow corner's latency up to the divider at FF as well, which reads hold misses that a
session with FF alone does not. In run 7 the forwarded clock read 281 ps as a launch and 581 ps as a
capture at FF, and the AXI ports missed hold by 115 ps, where FF alone gives them +173 ps on the inputs
and +176 ps on the outputs. Setup between the clocks is still timed and repaired. Sign-off times these
crossings with one corner loaded, and whether they then need an ECO is open.

Power grid
----------

The top's grid uses M1 and M2 rails, M5 and M6 straps in the standard-cell areas and M7, M8 and M9 straps
above, fed from bumps at points that the top's signoff configuration names. Over a slice the top only
drops from M8 to the slice's M5 pins, so most M6 and M7 tracks stay free for the bus route. A slice has
M1 and M2 rails and M4 and M5 straps, and its M5 straps are its supply pins. The SRAMs' supply pins are
M4 stripes, which the M5 straps cross.

The static drop of the two levels adds up, so the 3% limit is shared out. A slice gets 1.0% (6.3 mV at
the SS corner's 0.63 V) and the top 2.0% (12.6 mV). The top gets the larger part because its grid carries
the current of all four slices to the bumps as well as its own. Each 256x128 SRAM is taken at 4 mW and
each 256x256 SRAM at 6 mW, so the SRAMs draw 16 mW in each slice and 16 mW in the top.

Scan
----

Every flop is scanned. Synthesis maps flops to ``DFFHQNx1_ASAP7_75t_R`` and the like, and the scan swap
(``flow/scan_swap.tcl``), which runs after the power grid and before placement, replaces each with the
``SDFH`` cell of the same drive and threshold. A flop keeps its ``D``, ``CLK`` and ``QN`` nets and any
place that the floorplan gave it, and its ``SE`` goes to ``scan_en``. Until the chains are stitched,
each ``SI`` takes the flop's own ``QN``, which keeps it driven and local without a tie net of high
fanout. The stage stops if a ``DFFHQN`` is left. The kit's scan flop has only an inverted output, so a
chain inverts once at each flop, and a chain of odd length inverts.

The chains are stitched by location in the placed database, before the clock tree. Each ``scan_in``
gets a ``BUFx2`` port buffer like every other input, and each ``scan_out`` port buffer takes the last
``QN`` of its chain in place of the tie cell that it held until then. The stitch stage of each level
stops unless every scan flop is on exactly one chain and every ``SE`` is driven from ``scan_en``
through buffers only. No chain ends on a synchronizer's first stage, so a first stage that goes
metastable on an asynchronous input settles in the next flop instead of at a ``scan_out`` port.

In the slice the flops are split at the median height into a south chain 0 and a north chain 1. Each
chain runs in 4 um bands from the middle of the slice outwards, alternately west to east and east to
west, so that it starts beside the scan pins at mid height on the spine edge. The slice has no lockup
latch. Neighbours on different leaves of its tree, such as a gated and an ungated one, get hold
buffers on their ``SI`` paths from the repair after the tree.

In the top the core-domain flops are ordered branch by branch of the H-tree (band, divider, the four
spine stages and the north strip) and, within a branch, in 4 um bands from the south edge, alternately
west to east and east to west. That order is cut in half into chains 8 and 9. The flops on
``clk_axi`` form chain 10, so the control domain has a chain of its own. The stitch takes each flop's
branch from the same rules as the H-tree stage (``flow/top_clock_branches.tcl``), so a chain changes
branch only where the tree clocks two flops apart.

Where a chain passes from one branch to another it gets a lockup latch (``DLLx1_ASAP7_75t_L``), clocked
with the flop before it and open while its clock is low. The latch holds that flop's output for half a
cycle, so the next branch may be clocked later by up to that much, and it adds no shift cycle. The hop
into the divider takes none. The divider is clocked about 250 ps before every other branch, so that
hop has hold to spare, and a latch's half cycle only cost it setup. In run 4 it missed by 221 ps at SS
in functional timing, where the scan input's setup is checked whatever ``scan_en`` is (Top: first
routing trials, Loads of the spine). Chain 8 stays in the band and chain 10 in the control domain, so
chain 9 alone has latches, five of them. The integration notes give every chain's length, polarity and
latches.

``make scan-shift`` and ``make top-scan-shift`` shift 512 random bits through every chain of a stitched
netlist in Icarus, and check that each bit leaves ``scan_out`` one chain length later, inverted for an
odd chain. The top's run reads the slice's netlist in each slice instance, the final one once it exists.
The ``-broken`` cases tie the ``SI`` of one chain's middle flop low and must fail on that chain alone.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - netlist
     - result
     - run
   * - slice, stitched
     - 2 of 2 chains pass, and the cut chain 0 fails alone
     - Match slice: scan stitch and shift simulation
   * - top with the stitched slices, six latches on chain 9
     - 11 of 11 chains pass, and the cut chain 9 fails alone
     - Top: scan stitch and shift simulation, Shift simulation
   * - top with the stitched slices, five latches on chain 9
     - 11 of 11 chains pass
     - Top: scan stitch and shift simulation, Chain 9 without the lockup latch in front of the divider

Both runs of the top used stitches made before the spine stages' registers were kept apart in run 7,
and the second was run by hand rather than through make. The shift has therefore not run on the
current chains, nor on any final netlist. Capture is not simulated, and no test patterns are
generated.

Budgets and margins
-------------------

The DFA loop
~~~~~~~~~~~~

Each of the four stages has one ``clk`` period less the setup uncertainty, 943.4 - 28 = 915.4 ps. The
figures below are estimates at SS before synthesis. The read stage rests on the kit's typical-only SRAM
model, so we add 10% to its 218 ps read. Setup is the scan flop's.

=======  ===============================================================  ========
stage    main delays                                                      estimate
=======  ===============================================================  ========
issue    clock to output, round-robin choice among up to 12 contexts,     370 ps
         context and head byte mux, setup
address  clock to output, class map read (256 to 1), bank and enable      460 ps
         decode, table access mux, wire, SRAM setup of 50 ps
read     SRAM read 240 ps, entry select (8 to 1) and bank select (4 to    440 ps
         1), about 45 ps of wire from the SRAMs, setup
update   clock to output, context decode, next state and boundary         300 ps
         write enables, setup
=======  ===============================================================  ========

The read stage leaves 915.4 - 240 = 675 ps for entry select, bank select, wire and setup, of which about
200 ps is used. Each stage keeps more than 400 ps. We keep that margin because the loop can't be given
another stage, and it lets most of the loop use RVT cells, since SLVT cells are limited.

Port budgets
~~~~~~~~~~~~

The port delays are given in the interface description. Input and output delays on the stream ports count
from the mean arrival of ``clk`` at the port registers, so the 5% on-chip variation of the 595 ps
insertion delay, about 30 ps, comes off the inside path. With 28 ps of setup uncertainty, about 20 ps of
setup and about 80 ps from clock to output, the paths inside have:

=========================  ==============  ==========================================================
path                       inside budget   route
=========================  ==============  ==========================================================
``s_axis_`` inputs         440 ps          pin to the input skid buffer at the notch's west face
``s_axis_tready``          380 ps          skid buffer flop to the pin
``m_axis_`` outputs        285 ps          last record pipeline stage to the north edge pins
``m_axis_tready``          345 ps          pin to the load enables of the output stage
``s_axil_``                about 850 ps    each way, against ``s_axil_aclk`` at its pin
=========================  ==============  ==========================================================

The ``s_axil_`` paths have a period of 1,886.8 ps, so 918.8 ps are left after the external delay and the
uncertainty. The on-chip variation between the branch that drives ``s_axil_aclk`` and the control
registers' branch, and the setup, take about 70 ps of that.

The ready-to-enable path is the tightest. It drives the enables of about 150 output flops, which takes a
buffer tree of three or four levels and a mux, about 150 ps. The scan swap costs about 16 ps of setup
(``SDFHx1`` needs about 36 ps at SS, ``DFFHQNx1`` about 20 ps), which leaves that path about 330 ps. The
slice's port budgets are derived from flat timing once and must then hold in all four placements. They
are kept in the slice's signoff configuration.

Size, power and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - item
     - planned
     - limit
   * - cells, slice
     - 24,000
     - cells setting 48,000, twice the estimate, with the size check at 1.5 times the setting
   * - cells, top's own
     - 16,000
     - cells setting 32,000, with the size check at 1.5 times the setting
   * - SRAMs
     - 4 per slice and 3 in the top
     - 19
   * - SLVT cells
     -
     - 32% of cells per level
   * - hold buffers
     - about 7% in a slice
     - under 10% of cell area per level
   * - tap spread, core skew
     -
     - 20 ps at the four slice taps, 100 ps over every core register
   * - insertion delay
     -
     - 595 ps for ``clk``, 420 ps for ``clk_axi``
   * - throughput, lines of 1 to 511 bytes
     - 4 bytes a cycle
     - 3,990 bytes per 1,000 cycles (FIGURE ``bytes_per_kcycle``)
   * - throughput, lines of 1 to 127 bytes
     - 4 bytes a cycle
     - 3,990 bytes per 1,000 cycles (FIGURE ``short_bytes_per_kcycle``)

The testbench's workload run counts the bytes stepped by all four slices over a steady window of at least
20,000 cycles, with the input always valid and the output always ready, and prints the first figure. The
short-line run prints the second in the same way. The 0.25% below 4,000 covers the gaps that a random mix
of lengths leaves while lines are dealt.

The cell settings are twice the estimates because synthesis settings alone can move a count by half. The
hold buffers come mostly from the SRAM inputs, which need 50 ps of hold at every corner.
