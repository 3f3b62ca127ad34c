Match slice: clock tree and repair at SS and FF
===============================================

``flow/slice_cts.tcl`` (``make slice-cts``) builds the slice's own tree from its ``clk`` pin, halfway up
the spine edge, and repairs setup and hold at SS and FF together. The stage reads both corners
through ``flow/corners.tcl``, because OpenSTA takes no new corner once ``setup.tcl`` has read SS.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The tree uses LVT ``BUFx4``,
``BUFx8`` and ``BUFx12`` with a ``BUFx12`` root and sink clustering. Its 280 clock gates each get a
small tree of their own, and the tree builder added 24 delay buffers to bring the ungated registers
level with the gated ones.

After the tree the functional SDC is read again with ``::clock_tree_built`` set, so that the port
budgets count from the registers' mean arrival, and ``scan_en`` is left free as in placement, so that
shift paths get hold repair. Setup is then repaired, hold is repaired 10 ps past zero, and the cells
are legalized.

SRAM clocks
-----------

Taken off the clock before the tree and hung on a leaf net afterwards, the SRAMs first met a leaf
under a context's clock gate, which would stop the SRAM with that gate's enable. Restricted to the
ungated register tree, the nearest leaves were 51 to 64 um from banks 2 and 3, and the clock reached
bank 3 about 100 ps after its flops at FF, with 98 ps in the wire alone:

.. code-block:: text

   34.7  184.7 ^ clkbuf_leaf_61_clk_regs/Y (BUFx8_ASAP7_75t_L)
   98.1  282.8 ^ u_table.bank[3].u_sram.u_ram/clk (fakeram_256x128)
  -107.8   slack (VIOLATED)

Each SRAM now has a ``BUFx4`` of its own at its clock pin, fed from the nearest inner net of the
ungated register tree, so that the buffer stands in for a leaf buffer. The SRAMs are then clocked
with the registers that drive their pins (141 ps for bank 0 at FF, against 144 ps at the
``u_cfg.sram_data`` flops), and the worst hold before repair went from -109 ps to -31 ps at FF.

The registers' mean arrival is 281 ps at SS and 162 ps at FF in all three trials.

===============================  =================  ============  ============
figure (placement RC)            leaf under a gate  ungated leaf  own buffer
===============================  =================  ============  ============
latest SRAM clock arrival        411 ps (SS)        283 ps (FF)   141 ps (FF)
hold WNS before repair, FF       -81.5 ps           -109.2 ps     -31.1 ps
hold TNS before repair, FF       -36.2 ns           -49.6 ns      -7.8 ns
===============================  =================  ============  ============

Result of the stage
-------------------

.. code-block:: text

   setup_SS_wns_ps 42.8     hold_SS_wns_ps 13.3
   setup_FF_wns_ps 283.2    hold_FF_wns_ps 8.1
   cells 26589  slvt_pct 5.62  cell_area_um2 4305.43  hold_buffer_pct 7.17

Hold repair added 4,233 buffers, 7.2% of the cell area against the limit of 10%. Most of them sit on
scan paths between neighbours on different clock branches and on the SRAM write data, whose pins
need 50 ps of hold. SLVT cells are 5.6% of all cells. The registers' arrival spans about 240 to
336 ps at SS with placement RC (mean 283 ps), the spread coming from gated against ungated branches.
