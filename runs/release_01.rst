..
   ----------------------------------------------------------------------------
   release_01.rst : the release run, make signoff from a clean checkout
   ----------------------------------------------------------------------------

=============================================================
Run release_01: ``make signoff`` from a Clean Checkout
=============================================================

1 Run
=====

A clean clone of commit ``8c4c351`` with ``build`` linked to an empty
folder ran::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

on a new machine of 15 cores and 47 GB, on which nothing had been built
before. A 32 GB swap file was added to the machine before the run (the
route needs it, section 3); it is a setting of the machine, not of the
repository. The run began at 22:26:44 UTC and every stage ran from its
inputs. A clean-clone CI run (``.ci/run``, empty home folder, THREADS=4,
lowest priority) passed beside it in 19 min 36 s.

2 Stages
========

==========  ===========  ================================================
Stage       Wall time    Result
==========  ===========  ================================================
synth       3 min 23 s   180,896 cells (size check, section 5)
floorplan,  40 s         frozen die and core; 16 scan chains, 24,478
pdn, scan                flops on core_clk and fab_clk
place       39 min 48 s  189,423 cells, utilization 53.1%; SS setup WNS
                         -19.2 ps, TNS -44.3 ps (three res_data outputs)
cts         8 min 26 s   3,592 clock buffers; core_clk at SS on placement
                         parasitics: mean 543.8 ps, 473.5 to 627.3 ps
                         (153.8 ps); SRAMs 553.8 to 575.0 ps
grt         45 min 22 s  no overflow; after repair SS setup -9.8 ps (one
                         clock gate enable), hold +13.7 ps at SS and
                         +9.2 ps at FF
route       2 h 10 min   0 violations (iteration 6), router 2 h 3 min 56 s;
                         1,091,164 um of wire, 1,825,677 vias; no antenna
                         violation
eco         9 min 39 s   SS setup -1.5 to +4.8 ps, SS hold -7.4 to +2.5 ps;
                         63 clock swaps, latest register 614.8 ps to
                         under 585 ps; FF hold -2.8 ps left (section 4)
finish,     4 min 21 s   final database, SPEF and GDS
gds
==========  ===========  ================================================

``make gds`` took 4 h 2 min 5 s (22:26:44 to 02:28:49). The views took 5 minutes, the
sign-off run 51 minutes, and the project checks and view checks 25
minutes.
The whole ``make signoff`` took 5 h 23 min 16 s (``/usr/bin/time``:
largest resident size 48,973,248 kB, exit status 2, because the sign-off
run and the project's clock check failed; its last line was ``failed:
signoff run,project checks``).

3 Router Memory
===============

The router's resident size was sampled each minute (section 7). It rose
and fell in a saw-tooth, about four teeth an iteration in iterations 0
and 1: from 6 to 13 GB at the start of a batch of worker regions to 38
to 46.6 GB at its end, then back to 6 to 11 GB when the batch's results
were merged into the design. The router reported a peak of 47,825 MB; at
the top of each tooth the machine put up to 6.6 GB in swap. From
iteration 2 on, the samples stayed under 30 GB. The curve reads as the
router keeping the data of each finished region until its whole batch is
merged: the public source of the router groups the regions of an
iteration into batches by a checkerboard and merges a batch only when
all its regions are done, which fits four teeth an iteration (the source
of the installed build was not read). Its ``detailed_route`` command has
no setting of the batch size, and fewer threads gave the same curve in
route_01's probe. A route under 40 GB is still open.

=====  =========  ==========  ===================  =====================
Iter.  Time       Violations  Largest RSS sampled  Swap in use
=====  =========  ==========  ===================  =====================
0      28 min 26  35,059      46.5 GB              up to 4.9 GB
1      40 min 19  3,802       46.6 GB              up to 6.6 GB
2      21 min 46  2,156       23.4 GB              3.6 GB, left from 1
3      11 min 49  68          12.1 GB              3.6 GB, left from 1
4      4 min 46   15          9.0 GB               3.6 GB, left from 1
5      1 min 8    15          not sampled          3.6 GB, left from 1
6      15 min 36  0           28.8 GB              3.6 GB, left from 1
=====  =========  ==========  ===================  =====================

4 Eco Stage
===========

The eco stage's figures, each at its own corner in the sign-off's order
(one corner a session, parasitics before constraints)::

  repair_ss func ss, start           setup    -1.5 ps  hold    -7.4 ps
  registers after 585 ps at SS: 692, latest 614.8 ps
  registers after 585 ps at SS: 0 (63 clock swaps)
  setup round 1                      setup     4.8 ps  hold    -7.4 ps
  hold round 1                       setup     4.8 ps  hold     2.5 ps
  repair_ff func ff, start           setup   114.5 ps  hold    -2.8 ps
  repair_tt func tt, start           setup    83.2 ps  hold     3.3 ps
  check_ss func ss, start            setup     4.8 ps  hold     2.2 ps
  report shift ss, start             setup   462.6 ps  hold    27.0 ps
  report shift ff, start             setup   618.3 ps  hold     5.4 ps

Setup at SS took two SLVT swaps of hold buffers on the path into the
result link's ``credit_returned`` (-1.5 to +6.3 ps), and hold at SS two
clock buffers of used-mask row 19 (-7.4 to +2.5 ps at its scan input).
At FF, ``wd_in[34]`` of the even geometry RAM's macro, from
``u_config/access_data[2]``, stayed at -2.8 ps: the stage tried its data
cells and the launch clock cells, but no capture clock cell, because it
took only the pins A and CLK as clock inputs and the macro's is ``clk``
(eco_07 mends this). No net was over the slew limit at any corner. The
finish stage's own two-scene report read -18.0 ps of hold at SS and
-8.7 ps at FF, on input paths from scan_in whose port delays count from a
reference register that a two-scene session picks differently; the
sign-off, one corner a session, read them as met (eco_05 found the
same).

5 Sign-off
==========

``signoff run signoff/mtr.toml -j 12 --record`` ran from 02:33:51 to
03:25 (51 minutes; its routing check ended last, 3,085 s after the
start) and ended::

  SIGNOFF FAIL mtr (not signed off): 24 passed; failed: slack,
  electrical, rebuilt; open: clocks; not applicable: lock, frozen,
  antenna, levels, faults, record

- slack (34 of 36 items): hold at FF -2.844 ps in both modes at
  ``u_front.u_geom_ram_even/u_macro/wd_in[34]`` from
  ``u_config/access_data[2]``, 1 of 49,904 endpoints. Setup slack
  function SS/TT/FF +4.8/+83.2/+114.5 ps, shift +421.8/+554.3/+618.3 ps;
  hold SS/TT/FF +2.2/+3.3/-2.8 ps in both modes.
- clocks (15 of 16, open under mtr:clocks): port skew of core_clk at SS
  in function 51.2 ps against 44.45 ps, 5 of 94 port registers over, the
  worst ``u_fitter.u_sums/g_slot[3].sums[87]`` at 541.9 ps against the
  mean of 490.7 ps. Clock slew 37.5 ps worst against 60 ps.
- electrical (13 of 14): no pin over a limit; the pending row
  mtr:electrical had nothing under it and is removed.
- rebuilt (1 of 3): the LEF equals the committed one; the committed
  Liberty models of eco_06's layout differ from release_01's in 667 (SS)
  and 679 (FF) entries. The release_01 models are committed.
- Passed: drc (0 judged markers), lvs, routing (0 router violations,
  1,091,164 um, 1,825,677 vias), ir (1.98%, 13.9 mV), power (68.23 mW at
  TT, of which 34.95 mW macros by their Liberty), grid, parasitics,
  corners, macros, placement (197,182 placed cells, 55.8%), size (180,896
  synthesized cells), structure, design, bench (1,026-cycle event
  interval, 2.53% stall), coverage, mutants (96.7%), equiv, rtl, gatesim,
  crossings, exceptions, constrained, sdc and goals.

6 Project Checks and View Checks
================================

``make -k project-checks`` and the view checks ran as part of ``make
signoff``:

- four-state reset check: FOURSTATE PASS, 400 samples.
- scan shift: SCAN SHIFT PASS, 16 chains, 24,478 flops on the final
  netlist of 197,188 cells; its self-test (a flop of chain 3 bypassed)
  failed as it must.
- SLVT share: 22.8% (45,017 of 197,182 logic cells), pass.
- utilization: 53.37% at the start (53 +/- 0.5), 55.8% final, die
  309.42 x 206.28 um, pass.
- clock check: CLOCK SKEW FAIL, core_clk register skew 130.9 ps at SS
  against 89 ps; insertion 582.3 ps inside 600 ps::

    clock     corner registers     min    mean     max    skew srams     min     max sram skew
    core_clk  SS         24384   451.4   523.3   582.3   130.9     6   531.4   546.2      94.8
    core_clk  TT         24384   338.5   392.3   440.4   101.9     6   395.2   406.1      67.6
    core_clk  FF         24384   274.5   318.2   363.8    89.3     6   316.7   326.3      51.8

- view checks: VIEWS CHECK PASS (LEF, netlist and SPEF with every loaded
  net annotated, Liberty at SS and FF with 568 arcs each within tolerance
  of flat timing), and each check's self-test refused its planted fault.

The project's power by unit (``make power-corners`` with this run's
workload activity, run after it) gave 67.10, 68.20 and 78.54 mW at SS,
TT and FF with the assumed macro power; the TT total is within 0.03 mW of
the command's 68.23 mW (README, Power).

7 Files
=======

Committed from this run: runs/signoff.csv (written by ``--record``),
views/mtr_ss.lib and views/mtr_ff.lib (``make views`` of this run), and
doc/images/mtr_route.png (``make picture`` on this run's GDS). The
router's memory samples were taken by a shell loop of ``ps``-style reads
of ``/proc`` each minute, outside the repository; section 3 gives them.
