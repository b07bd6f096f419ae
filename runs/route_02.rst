..
   ----------------------------------------------------------------------------
   route_02.rst : second detailed routing, router memory with jemalloc
   ----------------------------------------------------------------------------

=============================================
Run route_02: Detailed Routing with jemalloc
=============================================

1 Run
=====

The placement and tree of run cts_02 were routed again by ``make route``
at commit 3837fb4, with two changes from route_01:

1. Global route with the adjustments of route_01, section 4 (0.55, 0.45
   and 0.35 on M2 to M4, 0.10 above), now through its repair (grt_03).
2. The router loaded with jemalloc (Debian's ``libjemalloc2``, by
   ``LD_PRELOAD``) and 10 threads, after a first try with the C library's
   allocator.

The run was ended by the end of its session in the second iteration of
detailed routing. No routed database, GDS or sign-off run came from it.
The synthesis and power grid of this run are older than commit 08f7ce9.

2 Global Route (grt_03)
=======================

``flow/global_route.tcl`` took 17 minutes with 8 threads, repair included:

==========================  ==========
Figure                      grt_03
==========================  ==========
Overflow                    0
Setup slack, SS             +1.0 ps
Setup slack, FF             +108.8 ps
Hold slack, SS              +13.8 ps
Hold slack, FF              +4.4 ps
M2 capacity in use          51.8%
M7 capacity in use          0.78%
==========================  ==========

3 Router Memory
===============

``openroad`` is a shell wrapper around a dynamically linked binary that
uses the C library's allocator. With it, the first try held about 47 GB
through its first iteration and ran in swap, as route_01 did. The router
works on the die in batches of about a quarter of its area per iteration,
and its workers keep their memory until the batch ends. With jemalloc the
resident memory fell back to about 10 GB after each batch and peaked at
44.9 GB in the first iteration; pin access took about 4 minutes with 10
threads. The route stage now fails at once when the library is missing.

4 First Iteration
=================

The first iteration took 30 minutes (63 minutes in route_01, which ran in
swap) and left 35,146 violations, against 46,114 in route_01:

=================  ==========  ==========
Violation (M2)     route_01    route_02
=================  ==========  ==========
Short              4,905       2,080
eolKeepOut         10,111      6,876
Recheck            8,479       8,358
All layers         46,114      35,146
=================  ==========  ==========

The wire moved up from M2 and M3 to M4 to M6:

=====  ==============  ==============
Layer  route_01 (um)   route_02 (um)
=====  ==============  ==============
M2     295,350         210,649
M3     397,369         324,175
M4     263,724         285,825
M5     77,359          142,379
M6     62,810          119,444
M7     5,659           6,924
Total  1,102,274       1,089,399
=====  ==============  ==============

The second iteration had reached 25,038 violations between 30% and 50% of
the die after about 40 minutes when the session ended.

5 Decision
==========

The jemalloc loading and the global-route adjustments stay in the flow.
The next route runs on the synthesis and power grid of commit 08f7ce9
(M7 straps), which take about a tenth of the M7 tracks that route_02 left
almost empty.
