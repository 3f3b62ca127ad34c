Top: descriptor read and the size check
=======================================

The first synthesis of the top gave 63,163 cells, 58,286 of them logic cells, against the size check's
48,000 (1.5 times the planned 32,000). A trial rewrite of the dealer showed that most of the excess was
one expression. The dealer's descriptor read was written as an indexed part-select over the whole table:

.. code-block:: verilog

   assign desc_data = table_flat[36 * (CONTEXTS * desc_slice + desc_context) +: 36];

Synthesis built it as a shifter across all 1,728 table bits. Written as a one-hot AND-OR over the 48
entries, with the same select inputs and the same timing, the read takes its expected size. Flops are
unchanged at 12,358.

===================  ============  ============
figure               part-select   AND-OR
===================  ============  ============
top cells            63,163        50,838
logic cells          58,286        47,517
size check           over          pass
===================  ============  ============

The cells are from ORFS synthesis (``make top-synth``) at commit 19826ce, and the size check from
``signoff run --only size`` on that netlist with the placed slice's interim Liberty view. All seven bench
runs passed on the new RTL, with 3,997 and 4,001 bytes per 1,000 cycles.

Not run yet: the top's placement with the new netlist. A second trial, which also registered the read
in the dealer, stopped OpenROAD's timing-driven global placement with an assertion in
``rsz::Rebuffer::fullyRebuffer`` and was not kept.
