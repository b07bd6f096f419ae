..
   ----------------------------------------------------------------------------
   route_04.rst : first detailed route to zero violations
   ----------------------------------------------------------------------------

==================================================================
Runs place_07, cts_04 and route_04: Placement to a Clean Route
==================================================================

1 Runs
======

``make place THREADS=8`` and then ``make gds THREADS=8`` were started from
an empty build folder. Synthesis to placement (place_07) used the scripts
of commit cf4b607 with the place stage's new ``PLACE_REPAIR`` switch at its
default of 1, which leaves the stage as it was (the later change of
b522e10 only adds the switch's use in global placement). The tree and
global route (cts_04) used commit 8d3c547, whose global route stage repairs
slew with a 15% margin and hold with a 10 ps margin instead of 5 ps
(signoff_02.rst, items 2 and 4). The route stage (route_04) ran with its
defaults, 14 threads and the router's cap at iteration 25. Figures are the
stages' own records (``build/flow/runs.txt``) and the router's log, at SS
with the functional SDC and 5% derate; hold is given at SS and FF.

2 Figures
=========

The table compares the runs with those of the previous pass.

==============================  ========================  ========================
Figure                          place_06 / cts_03         place_07 / cts_04
==============================  ========================  ========================
Placed cells                    189,120                   189,152
Placed WNS (ideal clocks)       -55.4 ps                  -44.2 ps (res_data[10])
Cells after the tree            202,410                   202,730 (3,490 clock
                                                          buffers)
Register arrival, late          n/a                       mean 542.2 ps, spread
                                                          138.3 ps
Setup at global route           +3.2 ps                   +1.0 ps
Hold at global route, SS / FF   +12.5 / +5.0 ps           +10.3 / +9.7 ps
Overflow at global route        0                         0
M2 capacity in use              51.65%                    52.27%
==============================  ========================  ========================

3 Detailed Route
================

The router reached zero violations in its iteration 7, after 2 hours 19
minutes, and the antenna check found nothing to repair::

  [INFO DRT-0195] Start 7th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 28:12:26, elapsed time = 02:19:03, memory = 8792.07 (MB), peak = 47796.34 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The iterations of route_04 are listed below, beside the two capped ones
of route_03.

=========  ===============  ===========  ==============  ===========
Iteration  route_03 (min)   Violations   route_04 (min)  Violations
=========  ===============  ===========  ==============  ===========
0          40               34,951       32.0            34,558
1          65               3,873        46.8            3,670
2          not run                       27.5            2,008
3          not run                       18.2            56
4          not run                       6.9             11
5          not run                       1.3             9
6          not run                       0.9             9
7          not run                       5.5             0
=========  ===============  ===========  ==============  ===========

The stage took 2 hours 26 minutes with pin access. Memory peaked at
47.8 GB in the first two iterations, with swap beside it, and stayed under
20 GB from iteration 3 on. The routed wire is 1,084,019 um with 1,825,523
vias, and M7 carries 6,656 um of it.

The finish stage's script, run on this database in signoff_03, gave
setup +29.9 ps at SS and hold -0.1 ps at SS and -0.6 ps at FF in function
on extracted parasitics, against +12.7 ps and -3.8 ps at FF for route_03.

4 Diagnosis
===========

The capped route of route_03 was a trial for one session, not a route that
failed to converge: the same router settings on a global route with a
wider hold margin ended clean in eight iterations. Most of the time is in
the first three iterations over the whole die, and the violations fall by
an order of magnitude in each of the first and third. The cap of 25 stays.
The block's flow from an empty folder to a routed database now takes about
4 hours 20 minutes on this machine (synthesis 4, placement 54, tree 10,
global route 44 and route 146 minutes), and the whole sign-off about two
more, so one session of eight hours holds both only without any rerun.
