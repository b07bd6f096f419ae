..
   ----------------------------------------------------------------------------
   route_08.rst : scan-chain ends and early port registers at the tree
   ----------------------------------------------------------------------------

======================================================================
Run route_08: Scan-Chain Ends near the Mean Arrival, from the Tree on
======================================================================

1 Run
=====

release_01 failed the sign-off's port skew on late port registers, the
worst five being scan-chain ends behind the fitter's slot and queue-entry
clock gates (51.2 ps after the mean at SS against 44.45 ps). The stitcher
orders the chains before the tree exists, so it cannot see arrivals.
Commit ``f03db15`` adds a step to the tree stage (flow/cts.tcl), after the
tree is built, the SRAM clock pins hung on it and slow clock pins split:

- flow/scan_ends.tcl traces the 16 chains from the database (scan_in
  through buffers to SI, QN through buffers to the next SI, to scan_out)
  and, for each end of chains 0 to 14 (core_clk) whose arrival lies more
  than 20 ps from the mean at SS or FF (placement parasitics, the SDC
  helper's measure), swaps that flop with the flop of the same chain
  within 40 um that is nearest the mean (0.2 ps a micron of distance
  charged). A swap reconnects four links and adds no cell. The chain
  record for the scan shift check is written from the traced chains.
- flow/port_registers.tcl (ports_01) then gives each port register more
  than 20 ps early a buffer of its own below its leaf, in up to three
  rounds.

The stages from cts on ran at commit ``f03db15`` on a copy of release_01's
build folder, so that synth to place were reused (``inputs unchanged``):
``make grt THREADS=8`` (cts 8 min, grt 52 min 16 s), then ``make route
THREADS=8 ROUTE_THREADS=14`` after signoff_08 had ended, since the router
needs the machine's memory, then the eco, finish and gds stages with the
eco stage of ``db841ca``.

2 Trial on release_01's Tree
============================

flow/scan_ends_trial.tcl ran the step alone on release_01's
``5_1_tree.odb`` (4 threads, about 5 minutes). Eight of the 30 ends
moved, 2.1 to 4.5 um each; the chain record differs from the stitcher's
only in the 16 swapped lines. Port registers at SS, placement
parasitics, mean of all registers 510.5 ps::

  before: 475.8 to 583.8 ps (latest g_slot[9].sums[153] and
          g_slot[3].sums[87], then fit queue entries at 535 to 542 ps)
  after:  475.8 to 547.5 ps (latest the result link's credit_returned,
          res_data[11] and res_data[13] at 545.8 to 547.5 ps)

3 The Tree Stage
================

The tree stage of this run moved the same eight ends (it starts from the
same placement), then one round of early port buffers put
``u_core_reset.stage_1`` (472.1 ps) on a buffer of its own; after it the
port registers spanned 493.6 to 547.5 ps at SS against the mean of
510.5 ps, with four registers more than 20 ps late (the result link's).
The tree itself is release_01's: 24,384 register pins at SS from 473.5 to
627.3 ps (spread 153.8 ps, mean 543.9 ps) after the tree, 3,593 clock
buffers. Slack after the stage's repair and detailed placement (SS setup,
SS hold, FF setup, FF hold): -26.2, +6.1, +58.1 and +4.2 ps, against
-26.2, +5.8, +58.1 and -6.4 ps in release_01.

The global route had no overflow; after its repairs and the incremental
route, SS setup -6.7 ps, SS hold +13.0 ps, FF setup +92.2 ps and FF hold
+9.2 ps (release_01: -9.8, +13.7, +88.9 and +9.2 ps). On the global-route
database with placement parasitics the port registers span 493.6 to
547.5 ps at SS (mean 510.5 ps) and 291.3 to 334.2 ps at FF (mean
307.8 ps).

4 Detailed Route
================

``make route THREADS=8 ROUTE_THREADS=14`` alone on the machine: the router
ended with 0 violations after iteration 8 (violations by iteration 34,773,
3,944, 2,175, 75, 7, 6, 6, 3, 0; release_01: 35,059, 3,802, 2,156, 68, 15,
15, 0), in 1 h 33 min 24 s of router time (release_01: 2 h 3 min 56 s,
with other work beside it), with a router peak of 47,738 MB. The stage
took 1 h 38 min 18 s with a largest resident size of 48.9 GB by
``/usr/bin/time``.

5 Eco Stage
===========

The eco stage of ``db841ca`` (``make gds``, eco, finish and gds 22 min
16 s). Flow figures, one corner a session::

  repair_ss func ss, start           setup    -6.7 ps  hold    -4.8 ps
  registers after 585 ps at SS: 692, latest 609.7 ps   (clock pass: 0 left)
  port registers: 95, mean of all registers 488.4 ps, 3 more than 30 ps
    after it, latest 538.7 ps
  port registers after 2 swaps: mean 487.6 ps, latest 527.1 ps,
    earliest 469.1 ps, 3 with no swap left
  after the SDC read again           setup    -4.8 ps  hold    -7.8 ps
  setup round 1                      setup     3.0 ps  hold    -7.8 ps
  hold round 1                       setup     3.0 ps  hold     2.1 ps
  repair_ff func ff, start           setup   109.8 ps  hold    -2.7 ps
  hold round 1                       setup   109.8 ps  hold     1.6 ps
  repair_tt func tt, start           setup    79.8 ps  hold     3.2 ps
  check_ss func ss, start            setup     3.1 ps  hold     2.2 ps
  after 0 undone of 10               setup     3.1 ps  hold     2.2 ps
  report func ff / tt                hold 1.4 / 3.2 ps
  report shift ss / tt / ff          hold 22.8 / 10.6 / 4.1 ps

repair_ss kept 76 swaps (67 clock cells of the clock and port passes),
repair_ff 14 (the even geometry RAM's own clock buffer among them).

Slew: the stage's slew pass found 3 nets over 320 ps at SS and 2 at FF and
cleared two at SS by a driver swap. Left over, by the stage's final
reports: at SS 3 pins on two nets, worst
``u_front.u_seeder/g_lane[0].u_lane.key[0]/SI`` at 386.7 ps, the scan link
from ``u_hit_list/g_word[3].skid[140]`` whose QN net also drives
``u_hit_list/_4224_`` (376.7 ps), a step between two distant clock groups of
chain 10 that the stitcher made and this run did not change; at FF 23 pins
on two nets, worst ``u_front.u_seeder/_31044_/B`` at 325.6 ps, and the scan
enable pins of the fit queue's entry gates at up to 321.4 ps. The driver
swap alone gives 336.0 and 323.1 ps. Pending row mtr:electrical.

Port registers on the final database and its SPEF, one corner a session
loaded as the sign-off loads it (scratch session, flow/port_registers.tcl's
measure)::

  SS  mean 487.5 ps, earliest 469.4 (-18.1), latest 527.8 (+40.3)
  TT  mean 365.8 ps, earliest 349.8 (-16.0), latest 401.7 (+35.9)
  FF  mean 296.8 ps, earliest 281.6 (-15.2), latest 330.6 (+33.7)

The latest are the result link's ``res_data[11]``, ``res_data[13]`` and
``credit_returned``, the earliest the core reset synchronizer and two
counter registers, all inside the 44.45 ps window; the pending row
mtr:clocks was removed before the sign-off run.

6 Wider Slew Pass (eco_09)
==========================

``make eco THREADS=8 SLEW_WIDE=1`` on a copy of this run's build folder
(commit ``c086a2d``, the same stage inputs) ran the eco stage again with
the slew candidates that take the driver's own driver and the loads over
the limit as well. It is the first run that exercised them. None cleared
a net::

  u_hit_list/_1785_ (SS): SLVT on 1, 2 and 3 cells gives 336.0, 336.0
    and 336.3 ps against 320.0 ps, not kept
  u_front.u_seeder/net12848 (FF): SLVT on 1, 2 and 19 cells gives 323.1,
    323.1 and 326.8 ps, not kept
  net13793 (FF, scan enable): SLVT on 1, 2 and 8 cells gives 320.1,
    320.1 and 321.0 ps, not kept

The final reports are those of route_08's eco stage (3 pins over at SS,
23 at FF). SLEW_WIDE stays off by default.

7 Trial: Late Port Registers up Their Branch
============================================

flow/port_advance_trial.tcl (not part of the flow) ran on this run's tree
database ``5_cts.odb`` with placement parasitics: each port register more
than 20 ps after the mean at SS leaves its leaf net for the input net of
the leaf's tree buffer, which carries the same clock, and the early-buffer
step follows. The four late registers, ``u_front.u_ingest.word_data[0]``
and the result link's ``credit_returned``, ``res_data[11]`` and
``res_data[13]``, sit on ungated leaves and moved one level up; the port
registers then spanned 493.6 to 525.8 ps at SS against the mean of
510.5 ps (from 493.6 to 547.5 ps), with ``word_data[0]`` at 53.4 ps of
clock slew at SS on its longer wire. It would widen the margin of the
port window; it has not been run through a route.

8 Sign-off (signoff_09)
=======================

The Liberty models of this layout were written (``make views``, ``make
views-update``) and committed first (``7f31ccd``), with the pending row
mtr:clocks removed on the port figures of section 5 and the row
mtr:electrical added on the slew of the eco stage's reports. Then, from a
checkout of ``7f31ccd`` on this build, ``/usr/bin/time -v signoff run
signoff/mtr.toml -j 12 --record`` (57 min 58 s, largest resident size
15.6 GB), with the project's checks and the view checks beside it. The
checkout had no lock folder beside it, so the lock check was not
applicable there. The verdict::

  SIGNOFF OPEN mtr (not signed off): 27 passed; open: electrical;
  not applicable: lock, frozen, antenna, levels, faults, record

- clocks: 16 of 16. Port skew of core_clk at SS in function 40.3 ps
  against 44.45 ps, 0 of 94 port registers over, the latest
  ``u_fitter.u_link.credit_returned`` at 527.8 ps against the mean of
  487.5 ps; clock slew 48.4 ps at worst.
- slack: 36 of 36, every path met in both modes at every corner. Worst
  slack (ps):

  =====  ======  ======  ======  ======  ======  ======
  Mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
  =====  ======  ======  ======  ======  ======  ======
  func   +3.1    +2.2    +79.8   +3.2    +110.1  +1.4
  shift  +438.8  +2.2    +567.7  +3.2    +629.7  +1.4
  =====  ======  ======  ======  ======  ======  ======

- electrical (open, pending row mtr:electrical): slew at SS 3 pins in
  both modes, worst ``u_front.u_seeder/g_lane[0].u_lane.key[0]/SI``
  386.7 ps; at FF 23 pins in both modes, worst
  ``u_front.u_seeder/_31044_/B`` 325.6 ps, as the eco stage's reports gave.
- rebuilt, size, structure, bench, design, placement, coverage, equiv,
  mutants, rtl, crossings, lvs, gatesim, macros, drc (0 markers judged),
  power (68.23 mW at TT), parasitics, corners, ir (1.90%, 13.3 mV),
  exceptions, constrained, sdc, routing and goals pass. 197,095 placed
  cells, utilization 55.8%.

Project checks: the four-state reset check, the scan shift (16 chains,
24,478 flops, on the chain record that the tree stage wrote) and its
self-test, the SLVT share (22.8%, 45,036 of 197,095 cells) and the
utilization (53.37% at the start, 55.8% final) pass. The clock check
fails on register skew::

  clock     corner registers     min    mean     max    skew
  core_clk  SS         24384   451.0   519.8   580.4   129.4
  core_clk  TT         24384   338.0   389.7   440.2   102.2
  core_clk  FF         24384   273.8   315.9   362.6    88.8
  CLOCK SKEW FAIL core_clk register skew 129.4 ps at SS above 89 ps

The view checks pass: LEF, netlist and SPEF (197,101 instances linked),
and the Liberty models at SS and FF (568 arcs each within tolerance of
flat timing), with their self-tests.

9 What It Shows
===============

Moving the scan-chain ends at the tree closed the port window: the latest
port register went from 51.2 ps after the mean (release_01) to 40.3 ps,
and the sign-off's clocks check passes for the first time since
signoff_04. With the eco stage of ``db841ca`` every path meets timing.
This is the first SIGNOFF OPEN of the block: what fails is on the pending
list, the slew at SS and FF of this route (three attempts, none clears a
net) and, among the project's checks, the register skew of core_clk
(129.4 ps against 89 ps). The layout is not signed off. At the commit of
this record every stage input equals this run's, so ``make gds`` rebuilds
this layout at the same thread counts; a release run from a clean checkout
has not been made on it.
