..
   ----------------------------------------------------------------------------
   route_11.rst : release_03's build carried on from the global-route stage
   ----------------------------------------------------------------------------

=====================================================================
Run route_11: release_03's Build from the Global-Route Stage at eabad20
=====================================================================

1 Run
=====

release_03 (runs/release_03.rst) ran ``make signoff`` from a clean clone of
``e0ede5e`` and stopped in its global-route stage. The clone was moved to
``eabad20``, which changes only flow/global_route.tcl (the input-port hold
step before the global route), and ran::

  /usr/bin/time -v make gds THREADS=8 ROUTE_THREADS=14

in the same build folder from 06:09:48 UTC. The stages up to the tree
have the same inputs at both commits, so make kept release_03's results
(``synth``, ``floorplan``, ``pdn``, ``scan``, ``place`` and ``cts``:
"inputs unchanged") and ran from the global-route stage. This is a trial
toward Release 1.1, not a release: a release is one ``make signoff`` from
a clean checkout. Nothing else ran beside the route. The sign-off command
was not run on this layout in this session (section 5).

2 Global Route
==============

The stage took 62 min 22 s (06:09:48 to 07:12:10).

- Input-port hold step, on placement parasitics before the global route:
  97 register pins under 25 ps from an input port (82 D pins: 41 in the
  AHB bridge, 40 in the ingest unit, 1 in the link; and the SI pins of
  the first registers of the 15 core_clk chains), 213 buffers (1 on 3 pins, 2
  on 72, 3 on 22), none left short; worst hold then 11.4 ps at SS and 4.9 ps
  at FF over the whole design (the tree stage's 3.8 ps at FF is not on a
  port path), setup unchanged at -4.2 ps at SS. The scan_in[14] pin of
  route_09's miss, ``u_extender/u_used_mask/g_row[19].row[24]`` SI, went
  from 11.3 ps to 29.3 ps with one buffer.
- Global route: no overflow; the first rip-up iteration's hot spots lie
  at x 180 to 220 um, y 80 to 140 um, as before.
- Slack on the global-route estimate (setup / hold, ps):

  ==========================  ============  ===========  ===========
  Step                        setup SS      hold SS      hold FF
  ==========================  ============  ===========  ===========
  after global route          -46.2         +7.2         -15.5
  after setup repair          +2.0          +2.9         -15.5
  after hold repair           +2.0          +16.9        +10.0
  after incremental route     0.0           +16.9        +9.0
  ==========================  ============  ===========  ===========

  The hold repair found 3,498 endpoints under its 10 ps margin and added
  3,697 buffers (2,866 at grt_07 with the stock stitch), mostly on scan
  links, which the stitch of scan_01 keeps short.

3 Detailed Route
================

The stage took 50 min 52 s (07:12:10 to 08:03:02), 44 min 46 s of it in
the router (14 threads, stock 7-gcell workers, jemalloc). Its memory
check passed (80,331 MB of MemAvailable and SwapFree against 49,801 MB).
The violations after each iteration were 32,699, 3,431, 1,911, 68, 6, 6
and 0: the router ended clean after iteration 6, against 208 left after
iteration 25 on route_09, whose trunk rule had double width. The trunk
and tap nets' rule now doubles the spacing only (``3bc295e``), and the
seven markers between two seeder nets of route_09 did not come back on
this placement. 1,067,054 um of wire and 1,793,616 vias; no antenna
round was needed.

The router reported a peak of 47,829 MB (release_02: 47,801 MB). A shell
loop outside the repository read the router's resident size and the
machine's swap each minute (51 samples): the largest samples were 46.0,
45.8 and 44.4 GB, in iterations 0 and 1, and swap in use reached 6.5 GB.
The route under 40 GB without swap is still open.

4 Eco Stage
===========

The eco stage (threshold-flavor swaps, no wire change) took 10 min 17 s
(08:03:02 to 08:13:19). Its own extraction and reports, one corner a
session:

====================  ===========  ===========  ================================
Session               setup        hold         slew, load and fanout
====================  ===========  ===========  ================================
func SS               +2.0 to      +16.2 ps     no net over the limit
                      +7.7 ps
                      (1 swap)
func FF               +111.9 ps    -0.2 to      one net at 321.7 ps, 319.5 ps
                                   +1.5 ps      after one swap; none left
                                   (2 swaps)
func TT               +71.2 ps     +8.9 ps      no net over the limit
shift SS / TT / FF    +491.9 /     +16.2 /      no net over the limit
                      +594.1 /     +11.6 /
                      +647.5 ps    +1.5 ps
====================  ===========  ===========  ================================

The worst FF hold endpoints after the stage are registers of the seeder
and a fitter sum's SI, at +1.51 to +2.10 ps; no path from an input port
is among them. route_09's stage had read 0.0 ps at FF and sign-off -1.6
ps, so 1.5 ps is a thin margin against sign-off's extraction.

5 Views, Project Checks and Sign-off
====================================

After ``make gds`` (exit 0, 2 h 7 min 34 s from the global-route stage;
largest resident size 48,977,020 kB, the router's), the checkout ran
``make views`` (9 min 37 s), then ``signoff run signoff/mtr.toml -j 12``
beside ``make -k project-checks THREADS=2
CLOCK_PARASITICS=build/flow/6_final.spef``, then the view checks, as
``make signoff`` does, but without ``--record`` and without replacing the
committed views, so that nothing of the repository changed.

The project's checks all passed (13 min 4 s):

- four-state reset check: FOURSTATE PASS, 400 samples.
- scan shift: SCAN SHIFT PASS, 16 chains, 24,478 flops; its self-test (a
  bypassed flop) failed as it must.
- SLVT share: 23.0% (44,496 of 193,790 logic cells), pass.
- utilization: 53.37% at the start, 55.9% final, pass.
- clock check, extracted (``6_final.spef``)::

    clock     corner registers     min    mean     max    skew srams     min     max sram skew
    core_clk  SS         24384   306.8   349.4   379.3    72.5     6   328.2   363.1      56.3
    core_clk  TT         24384   234.7   269.7   294.7    60.0     6   248.8   280.7      46.0
    core_clk  FF         24384   193.2   224.8   249.6    56.4     6   203.7   234.0      45.9
    fab_clk   SS            94   108.9   112.1   114.9     6.0
    CLOCK SKEW PASS core_clk skew 72.5 ps and insertion delay 379.3 ps at SS, fab_clk skew 6.0 ps

  against 129.4 ps and 580.4 ps in Release 1.0 and the specification's
  89 ps and 600 ps.

The sign-off run (``signoff run signoff/mtr.toml -j 12``, 08:27:18 to
09:17:06, routing last at 2,972 s) ended::

  SIGNOFF FAIL mtr (not signed off): 24 passed; failed: routing, drc,
  slack, rebuilt, record; not applicable: lock, frozen, antenna, levels,
  faults

No check failed on the layout. The five failures are the repository's
own records, which still described route_09 and Release 1.0:

- routing, drc, slack: "nothing fails under the pending row mtr:routing
  (mtr:drc, mtr:slack): remove the row". The router and the deck found no
  violation (router_violations 0, drc_violations 0, on the deck's 131
  sampled windows), and every path meets at every corner in both modes.
- rebuilt: the LEF equals the committed one; both Liberty models differ
  (750 and 751 entries) from the committed ones, which were Release 1.0's.
- record: timed endpoints (1.0317e5 against 1.0004e5 recorded, within
  2e3) and wire length (1.0671e6 um against 1.0908e6 um, within 2.18e4)
  moved beyond the tolerances of runs/signoff.csv, which Release 1.0's
  run recorded.

The figures of the run:

=================================  ====================  ==================
Figure                             route_11              Release 1.0
=================================  ====================  ==================
setup func SS / TT / FF            +7.7 / +71.2 /        +3.1 / +79.8 /
                                   +111.9 ps             +110.1 ps
hold SS / TT / FF (both modes)     +16.2 / +8.9 /        +2.2 / +3.2 /
                                   +1.5 ps               +1.4 ps
setup shift SS / TT / FF           +433.9 / +561.9 /     +438.8 / +567.7 /
                                   +632.3 ps             +629.7 ps
clock skew (sign-off's figure)     60.2 ps               123.4 ps
port skew of core_clk (44.45 ps)   36.1 ps               40.3 ps
clock slew at TT (60 ps)           43.5 ps               48.4 ps
electrical (slew, load, fanout)    13 of 13 pass         3 pins at SS, 23
                                                         at FF over 320 ps
static IR drop (3%)                1.77% (12.4 mV)       1.90% (13.3 mV)
power at TT (clock network)        68.16 mW (15.16 mW)   68.23 mW (15.27 mW)
placed cells, utilization          193,790, 55.9%        197,095, 55.8%
wire, vias                         1,067,055 um,         1,090,782 um,
                                   1,793,616             1,825,679
router violations, DRC markers     0, 0                  0, 0
bench                              1,026 cycles, 2.53%   1,026 cycles, 2.53%
=================================  ====================  ==================

LVS, equivalence, gate-level simulation, crossings, clocks, electrical,
IR, power, grid, macros, placement, parasitics, corners, sdc,
constrained, exceptions, bench, coverage, mutants, design, rtl, size,
structure and goals passed.

6 What Changed in the Repository
================================

- signoff/pending is empty: the rows mtr:slack, mtr:drc and mtr:routing
  described route_09's layout, and sign-off found nothing under them on
  this one.
- views/mtr_ss.lib and views/mtr_ff.lib are this run's models (the LEF
  was equal), so that the release run, which repeats these stages at the
  same thread counts, can be compared with them by the rebuilt check.
  Release 1.0's models stay at ``b578fca``.
- runs/signoff.csv keeps Release 1.0's record; the release run writes it
  with ``--record``.
- doc/images/route_11.png is this run's layout picture, made by
  flow/route_picture.py from its GDS (``klayout -zz -rd gds=... -rd
  image=... -r flow/route_picture.py``).

7 View Checks
=============

``make views-check views-check-selftests`` ran after the sign-off run
(09:17:06 to 09:46:54) and passed::

  LEF PASS outline 309.42 x 206.28 um, 188 signal pins on their edges and on M7 or below, supplies on M8 and M9, M1 to M9 obstructed
  NETLIST SPEF PASS 193796 instances linked, the macros among them, and every loaded net annotated
  LIBERTY PASS SS: 568 arcs within tolerance of flat timing
  LIBERTY PASS FF: 568 arcs within tolerance of flat timing
  SDC VIEW PASS func SS: 352 port slacks within 0.05 ps of the block's own SDC, largest +0.001 ps (scan_in[15] setup)
  SDC VIEW PASS func FF: 352 port slacks within 0.05 ps of the block's own SDC, largest -0.001 ps (ahb_hwdata[1] setup)
  SDC VIEW PASS shift SS: 296 port slacks within 0.05 ps of the block's own SDC, largest +0.001 ps (ahb_haddr[0] setup)
  SDC VIEW PASS shift FF: 296 port slacks within 0.05 ps of the block's own SDC, largest -0.001 ps (ahb_haddr[11] setup)
  VIEWS CHECK PASS LEF, netlist and SPEF, Liberty at SS and FF, SDC in both modes at SS and FF

Each self-test refused its planted fault (the SDC view with one delay 10
ps later, the SPEF without one net, the netlist with an unknown master,
the SS model with one arc altered).

After the commit that removed the pending rows and committed the models,
``signoff run signoff/mtr.toml --only rebuilt`` in this checkout passed
(3 of 3). The other checks were not run again at that commit.
