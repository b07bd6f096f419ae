..
   ----------------------------------------------------------------------------
   eco_c1_04.rst : Release 1.2, ECO c1 with the edits of eco_c1_03 mended
   ----------------------------------------------------------------------------

=====================================================================
Run eco_c1_04: Release 1.2, ECO c1 with the Edits of eco_c1_03 Mended
=====================================================================

1 Run
=====

This run is eco_c1_03 (eco_c1_03.rst) with the two changes of its section
6, at commit ``6f90039``: the twin clock gate is named from the gate's
database name (escaped brackets), and the hold target at the head of
chain 13 is 40 ps on global-route parasitics instead of 30. The released
stages, the copy's synthesis, ECO placement, tree and frozen global route
were those of eco_c1_02, which make found unchanged. The run was::

  /usr/bin/time -v make c1-gds

from 15:40:03, with the default THREADS=8 and ROUTE_THREADS=14, followed
by the hand-off views in the copy (``make -C build/c1/src -o place -o grt
views``), ``make c1-update``, ``make c1-src`` and the commands of
``signoff-layout`` after the views (section 5). A first start at 15:39
was stopped by its process group a minute later, in its route stage, to
raise the hold target.

2 Edits
=======

eco/c1/fix.tcl made the edits of eco_c1_03 with two differences: the twin
gate is ``u_fitter.u_sums/g_slot\[4\].u_gate_slot.u_icg_clone_1_c1`` in the
database, and three BUFx2 stand ahead of the SI pin of the head of chain
13 (hold at FF from +11.2 ps to +40.4 ps with the new nets without wire,
+41.6 ps on global-route parasitics after the incremental route). The
detailed placement moved cells by 6.8 um in all. The design's worst
slacks on global-route parasitics were again those of the frozen stage
(setup +0.9 ps at SS, hold -0.6 ps at FF on another path).

3 Stages
========

=============  ============  ================================================
Stage          Wall time     Result
=============  ============  ================================================
c1-grt         2 min         the edits of section 2 (15:40:03 to 15:42:21)
route          45 min 31 s   violations 31,363, 3,277, 1,712, 44, 9, 9, then
                             0 after iteration 6; router peak 47,792 MB
eco            10 min 7 s    SS: setup -11.8 ps at the start, +4.1 ps after
                             one setup round (5 swaps kept by the SS check),
                             hold +7.8 ps; FF hold -1.2 ps at the start,
                             +1.7 ps after one round; reports: hold +1.7 ps
                             (func and shift, FF), +5.2 ps (func, TT), +8.0
                             ps (shift, TT), +16.5 ps (shift, SS); shift
                             setup +510.2 ps at SS
finish, gds    3 min 58 s    the finish stage's extracted slack: SS setup
                             +4.1 ps, hold +14.1 ps at SS and +1.7 ps at FF
=============  ============  ================================================

The flow stages from the frozen global route to the GDS took 1 h 1 min
54 s (15:40:03 to 16:41:57), with no other run beside them. The views
followed from 16:41:58.

4 Sign-off
==========

The views were written in 8 min 56 s (16:41:58 to 16:50:54). ``make
c1-update`` copied them to eco/c1/views (the LEF equals eco_c1_02's; the
SS and FF Liberty models changed), ``make c1-src`` made the copy again
with the pending list empty, and from 16:50:54 ``signoff run
signoff/mtr_c1.toml -j 12 --record`` ran in the copy beside ``make -k
project-checks THREADS=2 CLOCK_PARASITICS=build/flow/6_final.spef``, then
the view checks. The command's last line was::

  SIGNOFF PASS mtr_c1: 29 passed; not applicable: lock, antenna, levels, faults, record

Its routing check ended last, at 2,602 s. The figures that matter here
(report.json of the run):

==============  ==============================================================
Check           Figure
==============  ==============================================================
slack           setup +4.1 ps at SS (func), shift setup +473.4 ps at SS; hold
                +8.9 ps at SS, +5.2 ps at TT and +1.7 ps at FF in both modes
                (at FF an SRAM data pin of u_front.u_geom_ram_even)
electrical      no pin over: worst slew 319.1 ps at SS (limit 320 ps), worst
                load 18.87 fF at FF (limit 23.04 fF)
clocks          clock slew 42.5 ps at TT (limit 60 ps), no pin over; port
                skew 16.8 ps at SS (limit 44.45 ps)
parasitics      3 of 3: every loaded net annotated
ir              1.80% on VSS (12.6 mV), 0.86% on VDD (limit 3%)
power           68.42 mW at TT on the workload
size            177,260 cells with buffers and ties aside (planned 180,000)
goals           event interval 1,026 cycles (at most 1,100), extender stall
                2.53% (under 4%)
routing, drc,   pass
lvs, frozen,
equiv, rebuilt
==============  ==============================================================

The three misses of eco_c1_02 are gone: the head of chain 13 is not
among the ten worst hold paths at FF in either mode (the reports'
``hold.rpt``), no pin is over its load limit, and the worst clock pin at
TT is in the extender (42.5 ps). The record check wrote 17 figures to the copy's
runs/signoff.csv, which is committed as eco/c1/signoff.csv.

The project's checks all passed:

=======================  ========================================================
Check                    Result
=======================  ========================================================
four-state               PASS, 400 samples, no unknown control output
scan shift               PASS, 16 chains, 25,290 flops (1,625 to 1,844 a chain)
SLVT share               PASS, 22.5% (44,797 of 198,695 logic cells)
utilization              PASS, start 53.37% (Release 1.1's floorplan), final
                         57.1%, die 309.42 x 206.28 um
clock skew and insertion PASS, core_clk 81.4 ps and 386.1 ps at SS (SRAM pins
                         321.5 to 352.7 ps), fab_clk 6.6 ps
=======================  ========================================================

The view checks (``make views-check views-check-selftests``) ran after
them. The LEF and the netlist with its SPEF passed. The Liberty models
failed against flat timing on clock-to-output arcs::

  LIBERTY FAIL SS: 41 of 568 arcs missing or beyond tolerance, first output ahb_hrdata[10] fall fab_clk differs by -4.381 ps (model 222.788, flat 227.169)
  LIBERTY FAIL FF: 27 of 568 arcs missing or beyond tolerance, first output ahb_hrdata[10] fall fab_clk differs by -6.169 ps (model 128.847, flat 135.016)

Setup and hold arcs differed by 0.000 ps at most; the failing arcs are outputs
of the AHB read data and of scan_out[11] and [12], against a tolerance of
2 ps (doc/handoff.rst, since the table leaves out the port wire's
resistance). A session on the final database read where their port
buffers stand: ``output13477`` of ``ahb_hrdata[10]`` at (169.1, 203.3) um
for a pin at (209.4, 206.1), ``output13506`` of ``ahb_hrdata[8]`` 42 um
from its pin, and ``output13530`` of ``scan_out[11]`` 29 um from its pin,
while ``ahb_hrdata[0]``'s buffer stands at its pin. The ECO stage's
incremental global placement (eco_c1_02) moved them, since it spreads every
movable cell, port buffers included. eco_c1_02's layout has the same
placement, but its view checks never ended, so this was not seen there.

The four SDC views passed (func and shift at SS and FF, every port slack
within 0.001 ps of the block's own SDC). The view check ended with
``VIEWS CHECK FAIL Liberty SS,Liberty FF`` at 18:01, and make then
stopped, so the view checks' self-tests (``views-check-selftests``) did
not run on this layout.

5 What Is Open
==============

- No single ``make signoff`` has built this layout from a clean checkout
  on an empty build folder: the released stages were rebuild_01's, and the
  copy's synthesis, ECO placement, tree and frozen global route were
  eco_c1_02's, which make found unchanged. The layout has not been built
  twice.
- eco/c1/fix.tcl finds its three edits by the names of eco_c1_02's build
  and stops when one is missing or changed; a rebuild whose ECO stage
  mirrors a cell differently (eco_c1_01) may still give those names, but
  that has not been tried.
- Hold at FF is met by 1.7 ps.
- The view checks fail on the Liberty models' clock-to-output arcs (section
  4). The port buffers must be held at their pins through the ECO's
  spread (eco/c1/patch.tcl), or moved back before the route, and the
  layout routed and judged again.
