Match slice: first placement
============================

The slice was floorplanned, gridded, swapped to scan flops and placed by the team's stages
(``make slice-place``) from the 12-context netlist. The core is sized from the netlist's cell area, with
every ``DFFHQN`` counted at the area of the ``SDFH`` that replaces it, at 54% and 1.3 to 1:

.. code-block:: text

   Cells 3614 um2, SRAMs 5618 um2, core 149.09 x 114.48 um
   Swapped 6051 flops for scan flops, 0 DFFHQN left

The four banks stand on the east edge as two MY and R0 pairs with 12 um channels between their pin
edges, and all 358 signal pins are on the west edge on M4 with ``clk`` halfway up. Placement is timing
driven at a target density of 0.6, followed by ``repair_design``, ``repair_timing`` and detailed
placement. The flow leaves ``scan_en`` free, so that its net (one load per flop) is buffered. Timing is
taken at SS with the mode's SDC (5% derates, 10% on the SRAM, 28 ps setup and 8 ps hold uncertainty)
and ideal clocks.

========================  ============  ============
figure                    func          shift
========================  ============  ============
setup WNS                 +154.3 ps     +1,705.2 ps
setup TNS                 0             0
hold WNS (ideal clocks)   +25.8 ps      +25.8 ps
========================  ============  ============

The ten worst setup paths all run from ``u_cfg.read_bank[0]`` to ``u_cfg.cfg_rdata[*]``, the table read
multiplexer, at 154 to 164 ps of slack. The lookup loop's address paths into the SRAMs have about 190 ps.
Global routing of the placed slice on M2 to M5 ends with no overflow and 28% of the resources used
(M2 34%, M3 38%, M4 28%, M5 10%). Utilization after repair is 54.7% of the core, and
``make slice-check`` passes all 21 of its items.

Hold is left to the stage after the clock tree, and the scan chains are not stitched yet (each flop's
SI takes its own QN). The abstract and the SS timing view written from this database for the top are
placement views with ideal clocks, so they are estimates.
