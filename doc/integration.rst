..
   ----------------------------------------------------------------------------
   integration.rst : rules for placing mtr in the trigger ASIC
   ----------------------------------------------------------------------------

=========================================
MTR MIP-Track Rejector: Integration Notes
=========================================

1 Hand-off views
================

The block is delivered as the views below, all built by ``make handoff``
from this repository into ``build/flow/views``. Each view, its command and
what it leaves out are listed in the hand-off notes. Figures that rest on
the SRAM macros' typical-only Liberty view are estimates.

===================  =====================================================
View                 Content
===================  =====================================================
GDS                  full layout with the kit's macro abstracts
LEF                  abstract with pins on M4 and M5, power pins on M9
Netlist              final Verilog netlist with scan chains stitched
SPEF                 extracted parasitics
Liberty              timing views at SS (0.63 V, 100 C) and FF
SDC                  functional and scan-shift constraints
===================  =====================================================

2 Clocks and port timing
========================

``core_clk`` enters at the middle of the south edge and ``fab_clk`` near the
AHB pins on the north edge. The two clocks are asynchronous. Every port
budget counts from the mean arrival of its clock at the block's registers,
so the chip top balances its clock tree to that point and not to the clock
pin. The budgets are listed below.

=================  ==========  ====================================
Ports              Clock       Input and output delay outside
=================  ==========  ====================================
hit_*              core_clk    400 ps
res_*              core_clk    578 ps
ahb_*              fab_clk     1,250 ps
other ports        core_clk    400 ps (function), 4 ns (scan shift)
=================  ==========  ====================================

3 Resets
========

Both resets are asynchronous at the pin and synchronized inside. The core
reset must last at least 16 ``core_clk`` cycles and the fab reset at least 4
``fab_clk`` cycles. The credit counter of the result link restarts at four
with every core reset, so the result link's receiver must be reset together
with the core domain. The hit source need not be reset: after a core reset,
words up to the next ``hit_sop`` are discarded and counted.

4 Scan
======

Sixteen scan chains are stitched after placement. Chains 0 to 14 are on
``core_clk`` and chain 15 is on ``fab_clk``, so no chain crosses a clock
domain and no lock-up latch is needed. ``scan_en`` must be 0 in function.

5 Power
=======

Signals route on M1 to M7. M8 and M9 carry VDD and VSS as a mesh, to be
joined by the chip's bump array. The static IR-drop limit of 3% of the
supply is held by the block alone, with feed points modelled under 16 um
pads at a 50 um pitch and the macro powers of 3 mW per hit-list macro and
2 mW per geometry macro at full read rate.
