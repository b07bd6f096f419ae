..
   ----------------------------------------------------------------------------
   mem_02.rst : detailed router's memory with fewer rail vias
   ----------------------------------------------------------------------------

==================================================
Run mem_02: Detailed Router's Memory by Rail Vias
==================================================

1 Why
=====

mem_01 found that the router's peak follows the shapes that each worker
of a batch holds until the batch is merged, and that 5.78 million of the
10.9 million fixed shapes that the router reads are V1 cuts of the
rails: pdngen joins the M1 and M2 followpin rails, which lie one over the
other along every row, with a cut array at the densest pitch along their
whole length (``add_pdn_connect -layers {M1 M2}`` in flow/pdn_grid.tcl,
with no cut pitch). Smaller workers lowered the first iteration's peak
but left half again as many violations after it. This run measures the
share of the peak that the rail cuts hold, and a grid that keeps the M1
to M2 connection with far fewer cuts.

2 Runs
======

The first two attempts ran on route_11's global-route database (the build of
release_03 carried on at ``eabad20``, ``5_grt.odb``), through
``scripts/route_memory_trial.sh`` (``/usr/bin/time -v``, jemalloc, a
sample of the resident size each minute) at 7 threads, beside the
release run release_04 in its place, tree and global-route stages (8
threads). Neither wrote its database back.

- ``rail_vias`` (diagnostic): every V1 via of the two supply nets
  removed, the router's first iteration only. Not a grid that could be
  built: the M1 rails then reach the grid only through the cells.
- ``rail_pitch``: the grid's special wires removed and the grid of
  flow/pdn_grid.tcl built again in the same session with one change,
  ``add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54`` (one cut
  every 0.54 um, twice the row height, along each pair of rails). The
  router's iterations 0 to 2, with the stock worker size of 7 gcells and
  the stock arguments (``MTR_TRIAL_END_ITER=2``)::

    MTR_TRIAL_END_ITER=2 TRIAL_THREADS=7 scripts/route_memory_trial.sh \
        rail_pitch <route_11>/flow/5_grt.odb <folder>

The router's count of fixed shapes on V1 (its ``DRT-0033`` lines) fell
from 5,805,442 in route_11's route to 399,337 with no rail vias and
759,817 at the 0.54 um pitch. Every other layer's count equals route_11's
but M9's (1,140 against 1,197): the rebuilt grid has the 57 M9 stripes
only as the block's 57 M9 pin shapes, which lie on them, and not again as
wires (counted in the database after the rebuild). No swap was in use in
either attempt (5 and 18 major page faults, rail_vias and rail_pitch).

3 Results
=========

===============  =======  =========  ===========  ===========  ============
Attempt          Threads  V1 shapes  Router peak  Largest      Violations
                                                  resident     after
                                                  size         iterations
                                                  (time -v)    0 / 1 / 2
===============  =======  =========  ===========  ===========  ============
route_11 stock   14       5,805,442  47,825 MB    (whole       32,699 /
(release_03                          (it. 0),     route)       3,431 /
build)                               47,829 MB                 1,911
                                     (it. 1)
rail_vias        7        399,337    37,901 MB    38,810,728   32,718 / - /
                                                  kB           -
rail_pitch       7        759,817    38,873 MB    39,805,572   32,699 /
(0.54 um)                            (it. 0 and   kB           3,431 /
                                     1)                        1,911
rail_pitch       14       759,817    40,306 MB    41,273,804   32,699 / - /
(0.54 um)                            (it. 0)      kB           -
===============  =======  =========  ===========  ===========  ============

With cuts at 0.54 um the router found exactly route_11's violations
after each of the three iterations (32,699, 3,431 and 1,911), so the rail
cuts change nothing that the signal routing sees, and its peak stayed at
38,873 MB through iterations 0 to 2, the iterations that hold the peak in
every stock route. The iterations took 25 min 36 s, 31 min 45 s and 13
min 39 s at 7 threads (14 min 48 s, 18 min 20 s and 7 min 24 s in
route_11 at 14 threads); the trial took 1 h 21 min 23 s in all.

The first two attempts ran at 7 threads and the stock figure is at 14.
A third attempt, after release_04 had ended (beside only the two-thread
power analysis of release_04 in its first 8 minutes), ran ``rail_pitch`` at the route stage's 14 threads for iteration
0 (``MTR_TRIAL_END_ITER=0 TRIAL_THREADS=14``, 18 min 31 s in all, 13 min
4 s for the iteration, 108 major page faults and no swap in use): the
same 32,699 violations and a peak of 40,306 MB, against 47,825 MB for
route_11's stock grid in the same iteration at the same thread count.
The 0.54 um pitch thus saves 7.5 GB (16%) at 14 threads, and the
threads account for 1.4 GB between 7 and 14.

4 Conclusion and Open
=====================

Sparse rail cuts are the first change found that lowers the peak without
changing the route. At the route stage's 14 threads the router's first
iteration peaked at 40,306 MB (41,273,804 kB resident), 306 MB over 40,000
MB, against 47,825 MB with the stock grid; at 7 threads iterations 0 to 2
held 38,873 MB. The change is not in the flow: it alters the power grid,
so it needs its own whole run from the pdn stage with IR drop and DRC
judged by the sign-off, and Release 1.1 (release_04) was already running
on the stock grid. The next step is that run with ``-cut_pitch 0.54`` on
the M1 to M2 connection (or a wider pitch, since the rail's V1 cuts still
hold 0.36 million of the 0.76 million V1 shapes), with the route stage at
fewer threads if the 14-thread peak stays over 40 GB; at 7 threads the
router's three heaviest iterations took 31 minutes longer.
