..
   ----------------------------------------------------------------------------
   route_03.rst : detailed routing of cts_03, capped at two iterations
   ----------------------------------------------------------------------------

==================================================
Run route_03: Detailed Routing, Two Iterations
==================================================

1 Run
=====

The global-route database of run cts_03 (no overflow, setup +3.2 ps at SS,
hold +5.0 ps at FF) was routed by ``make route`` with jemalloc. A first
start with 10 threads and the cap of 25 iterations (route_03a) ended its
first iteration after 61 minutes with 34,951 violations. At that pace the
iterations left could not end, with the finish, GDS and whole sign-off
after them, within the session, and a route that is stopped leaves no
database. It was stopped, and the stage was started again with 14 threads
and ``ROUTE_ITERATIONS=1``, so that one whole sign-off could be run on a
routed layout, however dirty.

``-droute_end_iter 1`` runs iterations 0 and 1, not one iteration: the
router's own log shows ``Start 1st optimization iteration`` after the
first. The stage's message ``at most 1 iterations`` was therefore wrong;
The message and the comments of ``flow/route.tcl`` and the Makefile now say that the value is the last iteration, counted from 0.

2 Tool Lines
============

Pin access took 6 minutes 22 seconds with 14 threads (8 minutes 41 seconds
with 10). The first iteration ended with the same count as route_03a, in 40
minutes against 61::

  [INFO DRT-0199]   Number of violations = 34951.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    419      0    289      0     45      0      9      0
  EOL                  0      0    937      0    179      0    174      0     20      0      3      0      1
  Metal Spacing      754      0    768      0   2032      0    636      0    223      0    161      0      9
  Recheck             58      0   8241      0   5376      0   1452      0    237      0     16      0      0
  Short                0      2   2289     83    579     31    415     32    239      6     82      0      1
  eolKeepOut           0      0   7242      0    791      0    961      0    117      0     36      0      6
  [INFO DRT-0267] cpu time = 08:40:02, elapsed time = 00:40:00, memory = 3458.14 (MB), peak = 47817.32 (MB)

Wire after the first iteration: 1,082,519 um (M2 210,130, M3 318,221, M4
274,026, M5 131,144, M6 139,461, M7 9,535) and 1,854,678 vias.

The second iteration took 65 minutes and left 3,873 violations::

  [INFO DRT-0199]   Number of violations = 3873.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
  CutSpcTbl            0      0      0      0     93      0     55      0      9      0      0
  EOL                  0    111      0     25      0     39      0      5      0      1      0
  Metal Spacing      225     57      0    561      0     96      0     26      0     19      1
  Recheck             31    803      0    512      0     46      0      0      0      0      0
  Short                0     88      2    105      0     24      2      8      0      4      0
  eolKeepOut           0    633      0     99      0    163      0     27      0      3      0
  [INFO DRT-0267] cpu time = 14:07:15, elapsed time = 01:05:00, memory = 3569.59 (MB), peak = 47820.58 (MB)

Wire after it: 1,077,426 um (M2 206,907, M3 315,794, M4 274,830, M5
130,949, M6 139,416, M7 9,528) and 1,808,863 vias. ``check_antennas``
found no pin or net violation, so no antenna round ran, and every net has
wires (``design_is_routed``). The stage took 1 hour 53 minutes in all.

3 Diagnosis
===========

The second iteration removed nine violations in ten (34,951 to 3,873),
and the router's later iterations work only around what is left. The
uncapped stage is therefore expected to end not long after the two capped
iterations, about two hours with 14 threads; that estimate has not been
tested by a run. The router held about 48 GB at its peak in
both iterations, with the swap file taking the excess. Most violations stay on M2 and M3 (shorts,
end-of-line keep-outs and rechecks). Where they lie on the die has not been
mapped yet; the global router's first pass found its hot spots at x 180 to
220 um and y 80 to 140 um (cts_03.rst).
