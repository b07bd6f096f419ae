..
   ----------------------------------------------------------------------------
   eco_05.rst : eco stage with one session a corner, on the route_05 database
   ----------------------------------------------------------------------------

=====================================================================
Run eco_05: Eco Stage with One Session a Corner, on route_05
=====================================================================

1 Run
=====

The eco stage of ``flow/eco_swap.tcl`` was rewritten after eco_04 and
signoff_05 and run by hand, step by step, on route_05's routed database
in a scratch build folder (``MTR_BUILD``, 2 threads a session), while the
route of route_07 ran beside it. Each session loads one corner, reads the
parasitics and then the constraints, as the sign-off does:
``repair_ss`` (extraction, hold and slew at SS), ``repair_ff`` and
``repair_tt`` (hold at their corner) and ``check_ss`` (SS setup and hold
again, undoing FF and TT swaps, last first, until SS setup stays at its
floor and SS hold TNS at repair_ss's figure). ``repair_ss`` took 3 min 39 s
and at most 2.9 GB. The report sessions of the stage were not run here.

2 Causes Found
==============

Two faults of eco_04's version were found by probes on its swapped
database:

- Several corners in one session. With FF alone, the parasitics read
  before the constraints, the worst hold at FF is -2.47 ps on
  scan_in[14] into ``u_extender/u_used_mask/g_row[21].row[24]`` SI,
  which is the sign-off's -2.5 ps of signoff_05. The same database with
  SS, TT and FF in one session read 0.0 ps at FF, and with the
  constraints read before the parasitics the FF session read -6.19 ps.
  The port delays count from the register clock pin that the sign-off's
  ``at_mean_arrival`` picks from the clock arrivals that are loaded, so
  the order and the corners loaded change the input paths' launch
  times (279.8 ps at FF alone, parasitics first).
- The hold target was never used (fixed in this run, before repair_ff). ``find_timing_paths -slack_max``
  takes its bound in the SDC's unit (ps); eco_04 passed
  ``sta::time_ui_sta 1.5``, that is 1.5e-12 ps, so only negative
  endpoints were found. The FF scene's "0.0 ps" was an endpoint at
  +0.04 ps (``u_front.u_seed_queue/g_entry[7].data[60]`` D).

3 Results
=========

The stage's own figures, each at its own corner::

  repair_ss func ss, start           setup    14.5 ps  hold    -4.5 ps  hold TNS     -4.5 ps
  after slew swaps                   setup    14.5 ps  hold     2.1 ps  hold TNS      0.0 ps
  repair_ff func ff, start           setup    94.8 ps  hold    -2.5 ps  hold TNS     -2.5 ps
  hold round 1                       setup    94.8 ps  hold     1.6 ps  hold TNS      0.0 ps
  repair_tt func tt, start           setup    67.9 ps  hold     5.6 ps  hold TNS      0.0 ps
  check_ss func ss, start            setup    14.5 ps  hold     2.5 ps  hold TNS      0.0 ps
  after 0 undone of 13               setup    14.5 ps  hold     2.5 ps  hold TNS      0.0 ps

repair_ss ran before the unit fix below was made, so it searched only
negative endpoints; its result (worst 2.1 ps) leaves none under the 1.5 ps
target, so the fixed version would stop at the same point. It made
eco_04's two hit-list clock swaps. repair_ff made 13, all
capture-clock cells to SLVT: the used-mask row 21 clock chain and its
clock gate for the scan_in[14] path (-2.5 to +2.2 ps), and leaf buffers
of seed-queue entries, stage slots, the accept register and a hit-list
word for ten endpoints between 0.0 and 1.3 ps. TT needed none, and SS
setup and hold were unchanged by the FF swaps, so none was undone. The
hit-list slew net was again not mended (SLVT driver 349.3 ps at SS
against 320 ps).

The swapped route_05 layout was not signed off; the stage runs in make
gds on the C1 layout of route_07.

A report session of the shift mode at FF alone, on the stage's result,
read shift hold +1.9 ps (an SRAM chip enable) and the credit_returned D
pin at +5.16 ps, where eco_04's session with three corners read -7.5 ps
at that pin: that miss was the three-corner view's, not the layout's.
It took 2 min 1 s and at most 2.4 GB.
