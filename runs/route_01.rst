..
   ----------------------------------------------------------------------------
   route_01.rst : first detailed routing, stopped in its second pass
   ----------------------------------------------------------------------------

======================================
Run route_01: First Detailed Routing
======================================

1 Run
=====

The database of run cts_02 after global-route repair (``5_grt.odb``, setup
+0.2 ps at SS, hold +8.8 ps at SS and +4.5 ps at FF, no overflow) was given
to ``flow/route.tcl`` through ``make gds`` with 6 threads. The router was
allowed 25 iterations. The run was stopped by hand in its second iteration,
after 1 hour 36 minutes of routing, because it could not end within the
session. No routed database, GDS or sign-off run came from it.

An earlier trial on the database of run cts_01 (``build/drtest``) was
stopped at 40% of the first iteration, at 40.8 GB, so that the placement of
run place_05 running beside it was not put at risk.

2 Tool Lines
============

Pin access took 11.5 minutes for 108,674 groups. The first iteration then
took 63 minutes and ended with 46,114 violations::

  [INFO DRT-0199]   Number of violations = 46114.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      0    482      0    305      0
  EOL                  0      0   1748      0    523      0    256      0     24
  Metal Spacing      682      0   1254      0   3305      0    936      0    183
  Recheck             68      0   8479      0   5394      0   1196      0    171
  Short                0      3   4905    203   1336     36    654     41    113
  eolKeepOut           0      0  10111      0   1922      0   1362      0    105
  [INFO DRT-0267] cpu time = 06:01:06, elapsed time = 01:03:09,
                  memory = 47137.25 (MB), peak = 47786.38 (MB)

The wire after the first iteration lay almost entirely on M2 to M4::

  Total wire length = 1102274 um.
  M2 295350 um   M3 397369 um   M4 263724 um
  M5  77359 um   M6  62810 um   M7   5659 um

The router's memory grew from 5.5 GB at the start of the first iteration
to 34.0 GB at 20% and 47.3 GB at 80%, on a machine of 47 GB. From then on it
ran in swap (19 GB by the second iteration), and the second iteration
reached only 20% in 18 minutes, against 10% in about 3 minutes early in the
first.

3 Diagnosis
===========

Two things stop this block from routing in one session. First, the
router's memory at 6 threads is the whole machine's, so every later
iteration runs in swap. Second, the first iteration leaves many violations,
and most of them are on M2 (eolKeepOut, recheck and shorts), with M3 next.
The global route had put 43% of M2's capacity in use, with its hot spots
over the east hit-list pair and its pin edge, while M5 to M7 carried a
tenth of the wire. Both follow from the cell count of about 207,000 with
the tree and hold buffers, which is four times the plan's.

4 Next Run
==========

The next run should change the following, judged at global route first:

1. Give the router room for its memory. Fewer threads do not help, as the
   probe of section 5 shows, so the route stage needs swap beside the
   machine's 47 GB or a smaller block.
2. Raise the global-route adjustment on M2 to M4 above the 0.25 used on
   every layer, so that more wire goes to M5 and M6 and the first detailed
   iteration starts with fewer M2 violations. A global route of cts_02's
   tree database with 0.55, 0.45 and 0.35 on M2 to M4 and 0.10 above
   (``build/grt_adjust``, global route only, no repair) gave the demand
   below, with no overflow and setup at SS of -37.4 ps before repair
   against -26.4 ps with 0.25. flow/global_route.tcl now sets these values.
   The stage has not been run through its repair with them.
3. Bring the cell count down, which is the root of both. The size check
   fails for the same reason (signoff/pending).

The global-route demand of both settings is compared below, in routing
tracks.

=====  ==============  ============
Layer  0.25 (grt_02)   Adjusted
=====  ==============  ============
M2     612,675         398,079
M3     655,411         533,458
M4     378,688         472,256
M5     139,136         251,605
M6     109,875         219,436
M7     10,073          11,950
=====  ==============  ============

5 Memory Probe
==============

A probe ran ``flow/route.tcl`` with 3 threads on the same database
(``build/drprobe``) and was stopped at 20% of the first iteration. Its
memory followed route_01's at the same progress, as listed below, so the
router's memory grows with the routed share of the block and not with its
threads.

=======  ========  ==============  ==============
Threads  Progress  Elapsed         Memory
=======  ========  ==============  ==============
6        10%       2 min 39 s      17.7 GB
3        10%       5 min 56 s      17.2 GB
6        20%       8 min 2 s       34.0 GB
3        20%       13 min 20 s     33.5 GB
=======  ========  ==============  ==============

Both runs took 5.4 GB at the start of the iteration. route_01 was run with
6 threads on a machine of 47 GB, with a 24 GB swap file added before it
and a second one during its second iteration.
