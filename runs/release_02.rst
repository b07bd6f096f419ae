..
   ----------------------------------------------------------------------------
   release_02.rst : Release 1.0 remade, make signoff from a clean checkout
   ----------------------------------------------------------------------------

=============================================================
Run release_02: Release 1.0 from a Clean Checkout of b578fca
=============================================================

1 Run
=====

A clean clone of commit ``b578fca``, whose flow stages all have route_08's
inputs (the tree stage's scan-chain ends of ``f03db15`` and the eco stage
of ``db841ca``), with ``build`` linked to an empty folder, ran::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

on the machine of release_01 and route_08 (15 cores, 47 GB, with the 32 GB
swap file added for release_01). The run began at 10:37:58 UTC and every
stage ran from its inputs. Beside it, at other times, ran two global-route
and tree trials of 4 to 6 threads on copies of route_08's databases
(grt_06 from 10:52 to 11:39, cts_07 from 12:00 to 12:21), short analysis
sessions of 2 threads, and a clean-clone CI run (``.ci/run``, empty home
folder, THREADS=4, lowest priority) from 12:27 to 13:07, which passed in
39 min 37 s at commit ``b376687``.

2 Stages
========

==========  ===========  ================================================
Stage       Wall time    Result
==========  ===========  ================================================
synth       2 min 53 s   180,896 cells
floorplan,  32 s         frozen die and core; 16 scan chains
pdn, scan
place       41 min 39 s  189,423 cells, utilization 53.1%; SS setup WNS
                         -19.2 ps, TNS -44.3 ps, as release_01
cts         11 min 22 s  as route_08: the same eight scan-chain ends moved
grt         44 min 22 s  no overflow; SS setup -6.7 ps, hold +13.0 ps at
                         SS and +9.2 ps at FF after the incremental route,
                         as route_08
route       1 h 48 min   0 violations after iteration 8 (34,773, 3,944,
                         2,175, 75, 7, 6, 6, 3, 0, as route_08), router
                         1 h 42 min 44 s, peak 47,801 MB; 1,090,782 um of
                         wire, 1,825,679 vias
eco         16 min 58 s  as route_08 (its reports and final DEF equal
                         route_08's): SS setup +3.1 ps, hold +2.2 ps SS,
                         +3.2 ps TT, +1.4 ps FF; slew left at 3 pins at
                         SS and 23 at FF
finish,     4 min 42 s   final database, SPEF and GDS
gds
==========  ===========  ================================================

``make gds`` took 3 h 51 min 26 s (10:37:58 to 14:29:24). The views took
about 6 minutes, the sign-off run about 48 minutes, and the project
checks and view checks about 20 minutes. The whole ``make signoff`` took
5 h 5 min 55 s (``/usr/bin/time``: largest resident size 48,948,632 kB,
exit status 2, because the project's clock check failed; its last line
was ``failed: project checks``).

3 Router Memory
===============

A shell loop outside the repository read the router's resident size and
the machine's swap from ``/proc`` each minute (109 samples). The largest
samples were 46.4, 45.9 and 45.5 GB, at the ends of worker batches in
iterations 0 and 1, as in release_01; swap in use reached 9.9 GB (at the
top of a batch while the CI run was beside it), and the router reported a
peak of 47,801 MB. The router took 1 h 42 min 44 s against route_08's 1 h
33 min 24 s with the machine to itself. A route under 40 GB is still
open.

4 Sign-off
==========

``signoff run signoff/mtr.toml -j 12 --record`` ran from about 14:35 (after
the views, 5 minutes) and ended, with its routing check last at 2,863 s::

  SIGNOFF OPEN mtr (not signed off): 27 passed; open: electrical; not
  applicable: lock, frozen, antenna, levels, faults, record

- electrical (open under mtr:electrical): slew over 320 ps at 3 pins at
  SS, worst ``u_front.u_seeder/g_lane[0].u_lane.key[0]/SI`` at 386.7 ps
  and ``u_hit_list/_4224_/A1`` at 376.7 ps, and 23 pins at FF, worst
  ``u_front.u_seeder/_31044_/B`` at 325.6 ps and ``u_front.u_seeder/_32020_/A2``
  at 325.5 ps, the same in function and shift.
- slack (36 of 36): setup function SS/TT/FF +3.1/+79.8/+110.1 ps, shift
  +438.8/+567.7/+629.7 ps; hold SS/TT/FF +2.2/+3.2/+1.4 ps in both modes.
- clocks (16 of 16): port skew of core_clk 40.3 ps against 44.45 ps,
  mean arrival at SS 487.5 ps; clock slew 48.4 ps.
- rebuilt (3 of 3): the LEF equals the committed one, and both Liberty
  models differ from the committed ones (those of route_08) in 0
  entries.
- Passed besides: drc, lvs, routing, ir (VSS 1.90%, 13.3 mV; VDD 1.25%,
  8.7 mV), power (68.23 mW at TT), grid, parasitics, corners, macros,
  placement (197,095 placed cells, 55.8%), size, structure, design,
  bench (1,026-cycle event interval, 2.53% stall), coverage, mutants,
  equiv, rtl, gatesim, crossings, exceptions, constrained, sdc and
  goals.

Every figure of the report equals signoff_09's on route_08's layout but
the RTL simulation's time, and runs/signoff.csv, written by ``--record``,
equals the committed one.

5 Project Checks and View Checks
================================

``make -k project-checks`` and the view checks ran as part of ``make
signoff``:

- four-state reset check: FOURSTATE PASS, 400 samples.
- scan shift: SCAN SHIFT PASS, 16 chains, 24,478 flops; its self-test (a
  bypassed flop) failed as it must.
- SLVT share: 22.8% (45,036 of 197,095 logic cells), pass.
- utilization: 53.37% at the start, 55.8% final, die 309.42 x 206.28 um,
  pass.
- clock check: CLOCK SKEW FAIL, core_clk register skew 129.4 ps at SS
  against 89 ps; insertion 580.4 ps inside 600 ps::

    clock     corner registers     min    mean     max    skew srams     min     max sram skew
    core_clk  SS         24384   451.0   519.8   580.4   129.4     6   527.7   536.9      85.9
    core_clk  TT         24384   338.0   389.7   440.2   102.2     6   394.2   399.3      61.3
    core_clk  FF         24384   273.8   315.9   362.6    88.8     6   316.0   322.0      48.2
    fab_clk   SS            94   109.5   113.8   118.0     8.5

- view checks: VIEWS CHECK PASS (LEF, netlist and SPEF, Liberty at SS and
  FF with 568 arcs each within tolerance of flat timing), and each
  check's self-test refused its planted fault.

``make power-corners`` in this run's checkout, after the sign-off had
written the workload activity, gave 67.11, 68.20 and 78.55 mW at SS, TT
and FF with the assumed macro power (README, Power).

6 Repeat of route_08
====================

Every stage repeated route_08 at the same thread counts: the global
route's slack, the router's violations in each of its nine iterations,
the eco stage's reports, and the final DEF, which is byte for byte equal
to route_08's. The two GDS files differ as bytes (a GDS records the date
on which it was written); no layout comparison of them was run. The
picture that ``make picture`` made from release_02's GDS equals the
committed one, byte for byte.

7 Files
=======

runs/signoff.csv (written by ``--record``), the Liberty models and the
layout picture that this run made equal the committed ones (from
route_08), so no file of the repository changed; the power table of the
README comes from this run's ``make power-corners``. The router's memory
samples were taken outside the repository; section 3 gives them.
