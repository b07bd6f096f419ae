..
   ----------------------------------------------------------------------------
   eco_c1_05.rst : Release 1.2, ECO c1 built from an empty build folder
   ----------------------------------------------------------------------------

===================================================================
Run eco_c1_05: Release 1.2, ECO c1 Built from an Empty Build Folder
===================================================================

1 Run
=====

This run built Release 1.2 on a new machine, from a clean clone of main
in ``/var/cache/rel12-clone`` whose ``build`` linked to an empty folder,
with a 32 GB swap file added first. It carried three changes against
eco_c1_04 (eco_c1_04.rst):

- eco/c1/patch.tcl holds every port cell (each cell on the net of a
  signal port other than the two clocks: 178 cells, the port buffers and
  the scan enable's buffer) FIRM at its released position through the
  spread, the scan stitching and the repairs, and releases them for the
  last legalization, after which each must stand within 5 um of where it
  was. This is the mend of eco_c1_04's view-check failure.
- eco/c1/fix.tcl chooses its edits by their causes on the frozen
  stage's figures instead of by the names of eco_c1_02's build: hold
  buffers at every scan chain head under 40 ps at FF, a BUFx4 on every
  single-load net over 60 um above 75% of its capacitance limit, and a
  twin for every clock gate whose worst clock pin reads over 48 ps at TT
  (eco/c1/leaves.tcl reads those slews in a session of the TT libraries
  alone).
- ``c1-grt`` makes the frozen tree stage first.

The command was::

  /usr/bin/time -v make signoff SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

with the default THREADS=8 and ROUTE_THREADS=14. It stopped three times
on faults that the clean build found, each mended by a commit, and was
started again in the same clone after ``git pull``; make found every
stage before the changed one unchanged by its inputs' content.

==  ===================  ===========  ========================================
#   Time                 Commit       End
==  ===================  ===========  ========================================
1   22:26:57 - 23:22:36  bce8a87,     the released stages and the copy's
                         0f2522a      synthesis built; c1-place stopped: the
                         from c1-src  repair resized the port buffer
                                      output13519 to BUFx12f over a tap cell,
                                      and the FIRM status kept the last
                                      legalization from moving it
2   23:28:22 - 23:35:15  84913de      c1-place built; c1-grt stopped at once:
                                      the tree stage's hash, one of its
                                      inputs, did not exist yet
3   23:36:07 - 01:36:52  b2641b7      tree and frozen global route built;
                                      fix.tcl stopped: a head read 12.98 ps
                                      after its fourth hold buffer (below)
4   01:49:05 - 03:32:53  6aa7e3f      c1-grt, route, eco, finish, gds and
                                      views; stopped by its process group
                                      when its sign-off command started
                                      (section 4)
==  ===================  ===========  ========================================

The clone was at ``bce8a87`` when the first make started and was pulled
to ``0f2522a`` at 22:35, before make copied the project into
``build/c1/src``, so no stage read a file that changed after it ran. Every
stage of the layout therefore ran on the inputs that ``6aa7e3f`` gives it.
It was not one uninterrupted ``make signoff``, and the layout has not been
built twice.

In the third make, fix.tcl's hold loop read one head at 35.1 ps before
its first buffer, -15.0 ps after it and 12.98 ps after four. A dry run of
the same stage on the same database (a test copy with 12 buffers allowed)
read 146.5 ps at that head once its seven buffers were routed: a buffer
at the SI pin leaves the wire of the old net without parasitics until
the net is routed again. The loop now adds one buffer a head a round and
routes and reads each round before the next (``6aa7e3f``). The same dry
run found one single-load net over 60 um at 80.2% of its capacitance
limit, the net of ``u_extender/_4332_`` that missed in eco_c1_02, and
the share was set to 75% there.

2 ECO Stage and Edits
=====================

The ECO stage (eco/c1/patch.tcl) created 5,863 cells, removed 150 dead
cells and held 178 port cells. After ``repair_design`` the worst SS setup
slack was -84.5 ps, after ``repair_timing`` -16.6 ps (TNS -26.5 ps). The
last legalization moved one port cell, ``output13519`` (BUFx12f), by
0.54 um.

The edit stage (``make c1-grt``: eco/c1/leaves.tcl, then eco/c1/fix.tcl;
its record reports/5_grt_c1.txt) read the frozen grt stage's database:

- Clock gates: 1,681; the worst clock pin slew at TT on global-route
  parasitics was 45.8 ps (``u_front.u_stage/g_previous[2].u_gate.u_icg_clone_16``,
  24 pins), then 44.3 and 43.9 ps, so no gate was over 48 ps and none got
  a twin.
- Long nets: 580 single-load nets over 60 um; two were over 75% of their
  capacitance limit, ``net4895`` of ``u_extender/_4332_`` (101.8 um,
  18.47 of 23.04 fF) and ``net4894`` of ``u_extender/_4379_`` (100.1 um,
  18.06 fF), and each got a BUFx4 at its midpoint. The next was at 74.3%.
- Hold: 17 BUFx2 in two rounds (14 and 3) at 14 of the 16 chain heads;
  the heads read 16.4 to 111.1 ps at FF before and 40.6 to 111.1 ps
  after, on global-route parasitics. The head of chain 13 read 16.4 ps
  before and 64.6 ps after one buffer.
- The design's worst slacks on global-route parasitics stayed those of the
  frozen stage: setup +0.1 ps at SS, hold -2.3 ps at FF (on another path;
  the eco stage repairs it).

3 Stages
========

=============  ============  ================================================
Stage          Wall time     Result
=============  ============  ================================================
synth          3 min 21 s    released synthesis (22:26:57 to 22:30:18)
floorplan,     40 s
pdn, scan
place          43 min 34 s   released placement (to 23:14:36)
c1 synth       about 4 min   the copy's synthesis (to 23:18:18)
c1-place       6 min 52 s    section 2 (second make, 23:28:22 to 23:35:15)
cts            19 min        23:36 to 23:55
grt (frozen)   1 h 37 min    overflow 0 after 7 extra iterations; SS setup
                             +0.1 ps, FF hold -2.3 ps after its repairs
                             (23:55 to about 01:32)
c1-grt edits   5 min 29 s    section 2 (fourth make, 01:49:05 to 01:54:34)
route          1 h 8 min     violations 32,563, 2,965, 1,566, 30, 2, 2, then
                             0 after iteration 6; router 59 min 37 s, peak
                             47,837 MB with up to 4.1 GB of swap in use
                             (01:54:34 to 03:02:30)
eco            13 min 34 s   SS setup +7.1 ps after 12 swaps kept, hold
                             +11.8 ps; FF hold -8.7 ps at the start, +0.3 ps
                             after one hold round; TT hold +5.8 ps; one slew
                             swap (u_fitter.u_accept/place11620, 325.0 to
                             294.9 ps)
finish, gds    4 min 49 s    the finish stage's extracted slack: SS setup
                             +7.1 ps, hold +11.8 ps at SS and +0.3 ps at FF
views          11 min 58 s   03:20:53 to 03:32:51; make's sign-off command
                             started at 03:32:53 and the make was stopped
                             there (section 4)
=============  ============  ================================================

4 Sign-off
==========

The views were written inside the fourth make. Its sign-off command
would have judged them against eco_c1_04's committed views, and its first
line said so (``fail eco/c1/views/mtr_ss.lib: 768 entries differ``, the
input capacitance of ``ahb_hready`` among them, 9.67 fF in eco_c1_04
against 0.71 fF now that its port buffer stands at the pin). The make
was therefore stopped by its process group at 03:32:53, ``make
c1-update`` copied the views to eco/c1/views (the LEF equal to
eco_c1_04's, both models changed), ``make c1-src`` made the copy again
with them, and from 03:33:03 three runs went side by side in the copy:

- ``signoff run signoff/mtr_c1.toml -j 12 --record``;
- ``make -k project-checks THREADS=2 CLOCK_PARASITICS=build/flow/6_final.spef``;
- ``make views-check views-check-selftests`` (two threads).

The sign-off command's last line, at 04:45 (its routing check ended
last, after the checker's tilings of 17 and 21 gcells)::

  SIGNOFF PASS mtr_c1: 29 passed; not applicable: lock, antenna, levels, faults, record

The figures that matter here (report.json of the run):

==============  ==============================================================
Check           Figure
==============  ==============================================================
slack           setup +7.1 ps at SS (func), shift setup +478.1 ps at SS; hold
                +11.8 ps at SS, +5.8 ps at TT and +0.3 ps at FF in both modes
electrical      no pin over: worst slew 312.9 ps at SS (limit 320 ps), worst
                load 19.58 fF at FF (limit 23.04 fF)
clocks          clock slew 40.4 ps at TT (limit 60 ps), no pin over; port
                skew 19.5 ps at SS (limit 44.45 ps)
ir              1.79% on VSS (12.5 mV), 0.79% on VDD (limit 3%)
power           68.48 mW at TT on the workload, 14.87 mW of it the clock
                network
size            177,256 logic cells (planned 180,000), 186,878 synthesized
goals           event interval 1,026 cycles (at most 1,100), extender stall
                2.53% (under 4%)
rebuilt,        pass (views of this run; ports, pins, pin order and outline
frozen          of the released placement)
routing, drc,   pass; wire length 1,124,173 um
lvs, equiv
==============  ==============================================================

The record check wrote 17 figures to the copy's runs/signoff.csv, which
is committed as eco/c1/signoff.csv.

The project's checks all passed (project-checks ended at 03:57:04):

========================  ========================================================
Check                     Result
========================  ========================================================
four-state                PASS, 400 samples, no unknown control output
scan shift                PASS, 16 chains, 25,290 flops (1,625 to 1,869 a
                          chain), and its self-test refused the netlist with a
                          bypassed flop
SLVT share                PASS, 22.5% (44,841 of 199,029 cells)
utilization               PASS, start 53.37% (Release 1.1's floorplan), final
                          57.2%, die 309.42 x 206.28 um
clock skew and insertion  PASS, core_clk 65.8 ps and 373.9 ps at SS (SRAM pins
                          327.6 to 345.2 ps), fab_clk 8.5 ps
========================  ========================================================

The view checks and their self-tests passed (ended at 04:17:41)::

  LEF PASS outline 309.42 x 206.28 um, 188 signal pins on their edges and on M7 or below, supplies on M8 and M9, M1 to M9 obstructed
  NETLIST SPEF PASS 199035 instances linked, the macros among them, and every loaded net annotated
  LIBERTY PASS SS: 568 arcs within tolerance of flat timing
  LIBERTY PASS FF: 568 arcs within tolerance of flat timing
  SDC VIEW PASS func SS, func FF, shift SS, shift FF (every port slack within 0.05 ps)
  VIEWS CHECK PASS LEF, netlist and SPEF, Liberty at SS and FF, SDC in both modes at SS and FF

and the self-tests refused each planted fault: the functional SDC with
the res_credit delay 10 ps later, the SPEF without one net, the netlist
with an unknown master, and the SS model with one arc altered. eco_c1_04's
41 arcs at SS and 27 at FF over the 2 ps tolerance are gone, since the
port buffers stand at their pins.

5 What Is Open
==============

- No single uninterrupted ``make signoff`` from a clean checkout on an
  empty build folder has given this verdict: the layout came from four
  makes in one clone (section 1), and the sign-off ran with the views
  committed after they were written. The layout has not been built twice.
- Hold at FF is met by 0.3 ps in both modes, after the eco stage's hold
  round.
- eco/c1/fix.tcl made no clock gate twin: the worst leaf read 45.8 ps at
  TT on global-route parasitics and 40.4 ps at sign-off. Its margins rest
  on eco_c1_02's and this run's figures only.
- The frozen grt stage and the edit stage share the stage name grt, and so
  the log ``build/flow/logs/grt.log`` in the copy; the frozen stage's log
  of this run was kept from a copy made while it ran, outside the
  repository.
