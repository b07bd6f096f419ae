..
   ----------------------------------------------------------------------------
   integration.rst : rules for placing mtr in the trigger ASIC
   ----------------------------------------------------------------------------

=========================================
MTR MIP-Track Rejector: Integration Notes
=========================================

1 Block
=======

The rejector is a flat ASAP7 hard block (top module ``mtr``) with two
asynchronous clock domains and six SRAM macros inside. The chip top places
it from the abstract and times it from the Liberty models, the netlist and
the SPEF that the Hand-off Views document describes (section 1). These notes
give what is needed to place, clock, reset, power and test the block
without reading its RTL.

These notes describe Release 1.2, the layout of run eco_c1_05: Release 1.1
with ECO c1, which widens the seeder's search for a carried mark to every
slot (Specification, section 11.1). Figures that name a run
come from that run's record in ``runs/``. Figures that rest on the SRAM macros' typical-only
Liberty view are estimates.

2 Outline and Orientation
=========================

The outline was fixed with the RTL freeze at commit 785633c. Its figures
are given below.

=======================  ======================================================
Item                     Value
=======================  ======================================================
Die                      309.42 x 206.28 um (63,827 um2), origin at the lower
                         left corner
Core                     305.10 x 201.96 um, 2.16 um inside each die edge
Long edges               north and south (3:2)
Orientation              R0 as delivered, with the pin edges of section 3
                         facing the neighbours that the port budgets assume
Obstruction              every layer from M1 to M9 over the whole outline
Macros inside            four fakeram7_64x256 and two fakeram_256x64
                         (Specification, section 11.2)
=======================  ======================================================

The chip top routes over the block on no layer. Its signal wires end at the
pins on the die edge, and its supply connects to the M9 straps of section 8.

3 Pins
======

Every signal pin is one shape at the die edge, 0.192 x 0.024 um on M4 at the
west and east edges and 0.024 x 0.192 um on M5 at the north and south
edges, each centred 0.096 um inside the edge. The pins of each edge are
listed below from the first to the last, with the centre coordinate along
the edge. The coordinates were read from the placed layout that ``make ci``
built from a clean clone of commit aa983a2, and follow from
``flow/floorplan.tcl``.

=====  =====  =====  =========================================  ===============  =====
Edge   Layer  Pins   Order                                      Span (um)        Pitch
=====  =====  =====  =========================================  ===============  =====
West   M4     36     hit_valid, hit_ready, hit_sop, hit_eop,    y 86.364 to      0.96
                     hit_data[31] to hit_data[0], south to      119.964
                     north
East   M4     18     res_valid, res_data[15] to res_data[0],    y 95.004 to      0.96
                     res_credit, south to north                 111.324
North  M5     99     ahb_hsel, ahb_haddr[15:0],                 x 84.156 to      1.44
                     ahb_htrans[1:0], ahb_hwrite, ahb_hsize,    225.276
                     ahb_hburst, ahb_hprot, ahb_hwdata[31:0],
                     fab_rst_n, fab_clk,
                     ahb_hready, ahb_hreadyout,
                     ahb_hrdata[31:0], ahb_hresp, west to
                     east, each bus from its top bit
South  M5     35     scan_in[0] to scan_in[15], core_rst_n,     x 105.756 to     2.88
                     core_clk, scan_en, scan_out[0] to          203.676
                     scan_out[15], west to east
=====  =====  =====  =========================================  ===============  =====

The clock and reset pins are placed as listed below.

==========  =====  ==================  ==========================================
Pin         Edge   Centre (um)         Note
==========  =====  ==================  ==========================================
core_clk    south  x 154.716           middle of the south edge
core_rst_n  south  x 151.836           beside core_clk
fab_clk     north  x 174.876           between the AHB-Lite inputs and outputs
fab_rst_n   north  x 173.436           beside fab_clk
==========  =====  ==================  ==========================================

The hit pins lie between the two geometry macros, and the register of every
port is placed beside its pin. The ports and their protocols are specified
in the Interface document.

4 Clocks
========

The block has the two clocks listed below. They are asynchronous, so the
chip top need not align them or keep a phase between them. In function
``core_clk`` runs at 1.125 GHz and ``fab_clk`` at 400 MHz or slower, in any
phase.

========  ============  ===============  ===============================
Clock     Function      Scan shift       Reaches
========  ============  ===============  ===============================
core_clk  889 ps        10 ns            every register but the AHB-Lite
          (1.125 GHz)   (100 MHz)        slave, the six SRAM macros
fab_clk   2.5 ns        10 ns            the AHB-Lite slave and the fab
          (400 MHz)     (100 MHz)        side of the configuration bridge
========  ============  ===============  ===============================

Every signal between the domains passes a two-flop synchronizer or is held
stable by the bridge's four-phase handshake. These paths are bounded to 889
ps with no hold check in both modes, so no chip-level constraint between the
clocks is needed. The block's own setup and hold uncertainties (27 and 8 ps
on core_clk, 75 and 8 ps on fab_clk) are not in the Liberty models, and the
chip top applies its own.

4.1 Insertion delay
-------------------

The chip top balances its tree to the block's registers, whose clock
arrives one insertion delay after the pin. The figures of Release 1.2 are
listed below. They are late arrivals at SS, measured from the clock pin.

==========  ===================  ===========  =================  ===========
Run         Parasitics           Clock        Register arrival   Spread
==========  ===================  ===========  =================  ===========
eco_c1_05   extracted, release   core_clk     308.1 to 373.9 ps  65.8 ps
                                              (mean 344.5 ps)
eco_c1_05   extracted, release   core_clk     327.6 to 345.2 ps  17.6 ps
                                 SRAM pins
eco_c1_05   extracted, release   fab_clk      120.8 to 129.3 ps  8.5 ps
                                              (mean 125.6 ps)
==========  ===================  ===========  =================  ===========

The spread is inside the project's limit of 89 ps at SS, and the latest
register inside the 600 ps limit. The figures are the project's clock check
on eco_c1_05's extracted layout. The Liberty models carry the shortest and
longest tree path of each clock (Hand-off Views, section 5).

5 Port Budgets
==============

The port delays below are the outside delays that the block was closed
against. Each counts from the mean clock arrival at the block's registers,
once the tree is built, so the chip top balances its tree to that point and
not to the clock pin. The sign-off command holds the clock of every
register on a port path within 5% of the period (44.45 ps on ``core_clk``)
of that mean at every corner. Inputs were timed with a BUFx4_ASAP7_75t_L
driving each pin, and every output with a 10 fF load.

The functional budgets are listed below. The time inside is what the block
keeps of the period for its own path to or from the port register.

======================================  ==========  ========  ========  ========
Ports                                   Clock       Outside   Inside    Minimum
======================================  ==========  ========  ========  ========
hit_valid, hit_sop, hit_eop, hit_data   core_clk    400 ps    489 ps    0 ps
hit_ready                               core_clk    400 ps    489 ps    0 ps
res_credit                              core_clk    578 ps    311 ps    0 ps
res_valid, res_data                     core_clk    578 ps    311 ps    0 ps
ahb_* inputs and outputs                fab_clk     1,250 ps  1,250 ps  0 ps
scan_in[14:0], scan_out[14:0]           core_clk    400 ps    489 ps    0 ps
scan_in[15], scan_out[15]               fab_clk     400 ps    2,100 ps  0 ps
scan_en                                 both        400 ps    489 ps    0 ps
core_rst_n                              core_clk    400 ps    889 ps    none
fab_rst_n                               fab_clk     400 ps    889 ps    none
======================================  ==========  ========  ========  ========

The minimum is the hold side of the outside delay. ``scan_en`` keeps 489 ps
on ``core_clk`` and 2,100 ps on ``fab_clk``.

The reset pins are the exception to the rule above. Their 400 ps counts
from the ideal clock edge, and their path is bounded by a maximum delay of
889 ps that leaves clock latency out and has no hold check, because each
ends on a synchronizer.

The result link's budget leaves the decision block across the die the rest
of the cycle for its own fixed-latency path.

In scan shift (``scan_en`` at 1, both clocks at 10 ns) every port but the
clocks is timed with 4 ns of input or output delay, from the mean arrival
of the clock of the logic behind it, with its hold check. The AHB-Lite
ports, ``fab_rst_n`` and chain 15 are on ``fab_clk``, and the other ports on
``core_clk``. The reset pins are ordinary tester inputs in this mode.

6 Resets
========

Both resets are active low and asynchronous at the pin. Each is synchronized
by two flops in its own domain, so the chip may drive it from any clock.
Their rules are listed below.

==========  ===============  ======================================  =======================
Pin         Minimum length   Effect of this reset alone              Rule for the chip top
==========  ===============  ======================================  =======================
core_rst_n  16 core_clk      Clears the configuration, the           Reset the result
            cycles, and      counters, the events in flight, the     link's receiver with
            more than five   credits and the used mask. hit_ready    it, and write the
            fab_clk periods  and res_valid are low from the second   configuration again
                             or third core_clk edge until ENABLE is  after it. The geometry
                             written. AHB-Lite transfers to the      memories keep their
                             core end with ERROR.                    contents.
fab_rst_n   4 fab_clk        Clears the AHB-Lite slave, whose        None.
            cycles           transfers end with ERROR. The core
                             domain runs on with its configuration,
                             and the hit and result ports keep
                             working.
==========  ===============  ======================================  =======================

The credit counter restarts at four with every core reset, so a receiver
that is not reset with the core domain would be owed credits that never
return, or would return credits that the block no longer counts. The hit
source need not be reset. After a core reset the words up to the next
``hit_sop`` are discarded and counted. At the 400 MHz ``fab_clk`` of the
specification, 16 ``core_clk`` cycles (14.2 ns) are more than five
``fab_clk`` periods. A chip that runs ``fab_clk`` slower must lengthen the
core reset to more than five of its periods, or the AHB-Lite slave may miss
the reset.

The outcome of each AHB-Lite transfer around either reset, and the first
transfer that is answered normally after each, are given in the Interface
document (section 5). The latencies from the pins are in the Specification
(section 8). The testbench shows each of these rules by a run (Testbench,
section 3).

7 Scan
======

Every flop is a scan flop, and sixteen chains are stitched after placement.
The stitch cuts each clock's flops into chains of equal count. ECO c1 then
joined each of its 812 new flops to the chain of its nearest ``core_clk``
flop, so the chains of Release 1.2 (25,196 ``core_clk`` and 94 ``fab_clk``
flops) differ in length. They are listed below.

=====  ========  ======  ==============
Chain  Clock     Length  Output polarity
=====  ========  ======  ==============
0      core_clk  1,625   inverted
1      core_clk  1,626   as the input
2      core_clk  1,625   inverted
3      core_clk  1,632   as the input
4      core_clk  1,630   as the input
5      core_clk  1,675   inverted
6      core_clk  1,779   inverted
7      core_clk  1,693   inverted
8      core_clk  1,869   inverted
9      core_clk  1,797   inverted
10     core_clk  1,625   inverted
11     core_clk  1,629   inverted
12     core_clk  1,635   inverted
13     core_clk  1,695   inverted
14     core_clk  1,661   inverted
15     fab_clk   94      as the input
=====  ========  ======  ==============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The 25,290 flops
are SDFH cells, whose single output QN inverts, so a chain of even length
returns its input unchanged and one of odd length returns it inverted. No
chain crosses a clock domain, so no lock-up latch is needed, and no chain
ends on the first stage of a synchronizer. The order of the flops in each
chain is written to ``scan_chains.txt`` in the ECO copy's build folder
(``build/c1/src/build/flow``) when the clock tree stage moves the chain
ends. That file is not among the hand-off views, so it must
be passed to the chip's test flow beside them.

For shift, ``scan_en`` is held at 1, both clocks run at 10 ns and both reset
pins are held high. ``scan_en`` also holds every clock gate open. It must
be 0 in function, where the constraints hold it by case analysis. The scan
shift simulation shifts every chain of the final netlist in this setup
(Testbench, section 8).

8 Power
=======

Signals route on M1 to M7, and M8 and M9 carry VDD and VSS as a mesh. M7
also holds straps of both supplies, 0.544 um wide at a 10.8 um pitch, which
join M6 to M8, so M7 signals run between them. The supply pins of the
abstract are the vertical M9 straps listed below, which run from y 2.151 to
204.129 um.

====  ======  ==========  ===========  ===================================
Net   Straps  Width (um)  Pitch (um)   Centres (um)
====  ======  ==========  ===========  ===================================
VDD   28      1.6         10.8         x 7.26 + 10.8 k, k = 0 to 27
VSS   29      1.6         10.8         x 4.86 + 10.8 k, k = 0 to 28
====  ======  ==========  ===========  ===================================

The static IR drop of the block was judged with ideal supplies at the feed
points of a bump array that stands for the chip's. Its assumptions are
listed below.

===============================  ===========================================
Assumption                       Value
===============================  ===========================================
Bumps                            16 um, each rail's array at a 50 um pitch
VDD bump centres                 x and y = 25 + 50 n um
VSS bump centres                 x and y = 50 + 50 n um (offset by half a
                                 pitch in both directions)
Feed points                      every M9 strap of the bump's net under the
                                 bump, at three points 6 um apart
                                 (108 on VDD, 81 on VSS)
Corner and activity              TT, the sustained workload of the testbench
===============================  ===========================================

The power and IR-drop checks take the SRAM macros' power from the
specification's figures at full read rate, which are listed below.

================  =====  =========================  ===========
Macro             Count  Power at full read rate    Total
================  =====  =========================  ===========
fakeram7_64x256   4      3 mW                       12 mW
fakeram_256x64    2      2 mW                       4 mW
================  =====  =========================  ===========

In run eco_c1_05 the static drop of the worse rail was 1.79% (12.5 mV, on
VSS) and 0.79% on VDD, against the specification's limit of 3% per rail
(Release 1.1: 1.77% on VSS). The limit is shared
with the chip level, because the drops of the chip's grid, bumps and
package add to the block's own. The chip level may therefore add at most
1.20% on VSS by these figures. Should the chip need a larger share, the
block's straps over the macro cluster are the first to widen. The block's
figures hold only for feeds at the bump positions above, and a chip with
another bump array must run the block's IR check again with its own
points.

9 Threshold Voltages
====================

The block uses LVT and SLVT cells only. LVT is the first choice, so flops,
clock gates and clock buffers are LVT, and SLVT is left to critical paths.
The specification allows SLVT on at most 35% of the cells. In the release
run eco_c1_05 the share was 22.5% (44,841 of 199,029 cells, by the
project's check).

10 Known Limits
===============

Release 1.2's sign-off command (run eco_c1_05) passed every check. The project's view checks passed on it:
every clock-to-output, setup and hold arc of the SS and FF Liberty models
is within the 2 ps tolerance of the Hand-off Views document. The
smallest margin that matters at the chip level is hold at FF, +0.3 ps in
both modes. The scan chain heads carry up to two hold buffers each
(17 in all), since some heads' capture clocks arrive after the register
that the port delays of ``scan_in`` count from. Release 1.1 passed every
check as well, with its worst hold slack +1.9 ps at FF.
