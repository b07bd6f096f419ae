..
   ----------------------------------------------------------------------------
   eco_06.rst : eco stage on route_07's untouched route, with the clock pass
   ----------------------------------------------------------------------------

====================================================================
Run eco_06: Eco Stage on route_07's Untouched Route, with Clock Pass
====================================================================

1 Run
=====

route_07's build folder was copied whole, and ``make gds THREADS=6`` ran
in a checkout of commit 04a26c1 on the copy: every stage up to the route
found its inputs unchanged, and the eco, finish and gds stages ran again.
Against route_07's eco stage (commit eb28ef8) the stage now

- extracts in a session of its own that writes no database (signoff_06
  found the wires of route_07's eco output rewritten by the extraction);
  a DEF written from this run's ``5_eco_ss.odb`` has the route's
  3,494,569 wire segments again (route_07's eco output: 422,191);
- speeds the latest registers' own clock cells to SLVT at SS until they
  arrive by 585 ps, where setup and hold TNS do not grow, against the
  specification's 600 ps insertion limit;
- runs its slew pass at each repair corner, with the driver found from
  the timing graph.

Two earlier attempts of this run stopped in the stage: an endpoint at an
output port (``res_valid``) had no instance (fixed in eb28ef8), and the
FF slew pass could not find the scan enable net's driver by its escaped
name (fixed in c3fc257).

2 Results
=========

The stage's figures, each session at its own corner::

  repair_ss func ss, start           setup    -6.4 ps  hold    -5.9 ps  hold TNS     -5.9 ps
  registers after 585 ps at SS: 1712, latest 605.7 ps
  registers after 585 ps at SS: 1688, latest 592.5 ps, 0 with no swap left
  after clock swaps                  setup    -6.4 ps  hold    -5.9 ps  hold TNS     -5.9 ps
  setup round 1                      setup    12.4 ps  hold    -5.9 ps  hold TNS     -5.9 ps
  hold round 1                       setup    12.4 ps  hold     3.8 ps  hold TNS      0.0 ps
  repair_ff func ff, start           setup    94.2 ps  hold    -3.3 ps  hold TNS     -3.7 ps
  hold round 1                       setup    94.2 ps  hold     1.7 ps  hold TNS      0.0 ps
  nets over the slew limit before the swaps: 1
  repair_tt func tt, start           setup    64.7 ps  hold     1.9 ps  hold TNS      0.0 ps
  check_ss func ss, start            setup    12.4 ps  hold     3.8 ps  hold TNS      0.0 ps
  after 0 undone of 4                setup    12.4 ps  hold     3.8 ps  hold TNS      0.0 ps
  report func ff, start              setup    94.5 ps  hold     1.7 ps
  report func tt, start              setup    64.7 ps  hold     1.9 ps
  report shift ss, start             setup   506.6 ps  hold    21.4 ps
  report shift tt, start             setup   617.8 ps  hold    12.9 ps
  report shift ff, start             setup   680.1 ps  hold     6.3 ps

The finish stage's own view (SS and FF in one session) read setup
+12.4 ps and hold +4.1 ps at SS, setup +108.1 ps and hold +1.7 ps at FF.
The eco, finish and gds stages took 18 min 40 s at 6 threads, at most
5.0 GB; the gds stage joined no short M2 segment (route_07: 26 warnings)
and the GDS is 275 MB (route_07's: 245 MB, route_05's: 275 MB).

The clock pass used all of its 200 rounds: 164 of its swaps are clock
buffers of the configuration layer table's gated clocks (one gate per
layer and field, so each swap moves a small group), 36 are in other
branches. It took the latest register from 605.7 to 592.5 ps in the
stage's view; 1,688 registers still arrive after 585 ps, and none had run
out of candidates, so more rounds would go on. Setup took the two
register swaps of route_07, and hold the same clock cells at SS and FF.
The FF slew pass found the used-mask rows' scan enable net
(``net13890``) and did not keep its SLVT driver, which gives 320.3 ps
against 320 ps.
