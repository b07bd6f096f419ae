..
   ----------------------------------------------------------------------------
   route_07.rst : detailed route of the C1 layout and its eco stage
   ----------------------------------------------------------------------------

======================================================
Run route_07: Route of the C1 Layout and its Eco Stage
======================================================

1 Run
=====

The route, eco, finish and gds stages ran on route_06's build folder,
whose stages up to global route hold the C1 RTL (place_08's placement,
route_06's tree and global route). Synthesis was run again first, in the
checkout that built place_08 and at commit 8fe9487 (the RTL with the
assertions that are off while the core reset pin is low): its netlist was
byte for byte the one of place_08, so its hash was taken over and every
stage from the floorplan to the global route found its inputs unchanged.
The route ran as ``/usr/bin/time -v make route THREADS=8
ROUTE_THREADS=14`` from commit 8fe9487 (route.tcl as in route_05), with
jemalloc, the router's resident size sampled each minute. The eco stage
of the first ``make gds`` was that of commit eb28ef8 (one session a
corner, with setup repair); finish and gds followed.

2 Detailed Route
================

The router reached zero violations in its iteration 6 and the antenna
check found nothing to repair::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 24:43:11, elapsed time = 02:00:08, memory = 5454.29 (MB), peak = 47807.82 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

=========  ==========  ===========  =============  ============  ==================
Iteration  route_05    route_05     route_07       route_07      route_07 memory
           (min)       violations   (min)          violations    (GB, swap)
=========  ==========  ===========  =============  ============  ==================
0          41.0        34,699       29.6           34,405        47.3 (8.6)
1          56.0        3,594        42.8           3,672         47.1 (7.1)
2          26.8        2,140        23.6           2,033         22.7 (3.4)
3          15.5        65           11.9           49            15.1 (3.4)
4          3.5         8            3.0            14            below 15
5          1.6         7            2.7            6             below 15
6          1.5         7            6.5            0             below 15
7          15.6        0            n/a            n/a           n/a
=========  ==========  ===========  =============  ============  ==================

The stage took 2 h 6 min 50 s with a largest resident size of 48.96 GB
(``/usr/bin/time``, with swap beside it). During iteration 0 three
eco_05 sessions of 3 GB ran beside it, which pushed 3 to 8.6 GB to swap.
The routed wire is 1,091,954 um with 1,829,311 vias (route_05: 1,080,528
um and 1,823,451). The route under 40 GB stays open: as in route_05 and
route_06, the first two iterations reach 47 GB whatever the thread count.

3 Eco Stage and Final Timing
============================

The routed layout missed setup at SS by 6.4 ps, where global route had
read +1.2 ps, and hold by 5.9 ps at SS and 3.3 ps at FF. The eco stage of
commit eb28ef8 took 16 min 55 s for eco, finish and gds together, at most
5.1 GB. Its figures, each at its own corner::

  repair_ss func ss, start           setup    -6.4 ps  hold    -5.9 ps  hold TNS     -5.9 ps
  setup round 1                      setup    12.4 ps  hold    -5.9 ps  hold TNS     -5.9 ps
  hold round 1                       setup    12.4 ps  hold     3.8 ps  hold TNS      0.0 ps
  repair_ff func ff, start           setup    94.6 ps  hold    -3.3 ps  hold TNS     -3.9 ps
  hold round 1                       setup    94.6 ps  hold     1.7 ps  hold TNS      0.0 ps
  repair_tt func tt, start           setup    64.4 ps  hold     1.9 ps  hold TNS      0.0 ps
  check_ss func ss, start            setup    12.4 ps  hold     4.1 ps  hold TNS      0.0 ps
  after 0 undone of 5                setup    12.4 ps  hold     4.1 ps  hold TNS      0.0 ps
  report shift ss, start             setup   506.6 ps  hold    21.4 ps
  report shift tt, start             setup   617.8 ps  hold    12.9 ps
  report shift ff, start             setup   680.1 ps  hold     6.3 ps

The setup pass swapped two registers to SLVT: the seeder's
``s4_layer[0]`` (into ``seed_count[1]``, -6.4 to +12.4 ps) and the core
reset synchronizer's ``stage_1`` (into the port ``res_valid``, +2.8 to
+16.7 ps). Hold took two clock buffers of used-mask row 25 at SS (the
input path from scan_in into its SI, -5.9 to +3.8 ps) and five clock
cells at FF. The finish stage read setup +12.4 ps and hold +4.1 ps at SS,
setup +108.6 ps and hold +1.7 ps at FF, and five scan enable pins of
used-mask rows over the slew limit at FF (321.3 ps against 320 ps), which
the SS-only slew pass of that version could not see.

The project's checks on this layout (``make -k project-checks
CLOCK_PARASITICS=build/flow/6_final.spef THREADS=2``, 16 min): four-state,
scan shift (16 chains, 24,478 flops), SLVT share (22.5%, 44,959 of
200,236 cells) and utilization (53.37% at the start, 56.2% final) pass;
the clock check fails::

  clock     corner registers     min    mean     max    skew srams     min     max sram skew  ps
  core_clk  SS         24384   456.7   536.7   605.7   149.0     6   550.4   568.9     112.2
  core_clk  TT         24384   347.5   401.8   457.6   110.1     6   409.1   423.8      76.3
  core_clk  FF         24384   280.5   325.5   373.8    93.3     6   328.4   341.4      60.9
  CLOCK SKEW FAIL core_clk register skew 149.0 ps at SS above 89 ps; core_clk insertion delay 605.7 ps at SS above 600 ps

The insertion of 605.7 ps (route_05: 596.9 ps) is over the limit on this
layout; eco_06 adds a clock pass for it.
