..
   ----------------------------------------------------------------------------
   signoff_08.rst : eco stage with the SDC read again, and a whole sign-off
   ----------------------------------------------------------------------------

===================================================================
Run signoff_08: Eco Stage of db841ca on release_01's Route, Signed
===================================================================

1 Run
=====

The layout is release_01's route (commit ``8c4c351``, runs/release_01.rst)
with the eco stage of ``flow/eco_swap.tcl`` at commit ``db841ca``: the
flow of commit ``0162f5b`` with that one file taken from ``db841ca``, so
that the tree stage is release_01's (without the scan-end step of
``f03db15``). A copy of release_01's build folder served, so that synth to
route were reused unchanged (``inputs unchanged``) and only eco, finish and
gds ran (``make gds THREADS=8``, 20 min wall time with a first eco attempt
that is described below).

Then ``make views`` and ``make views-update`` wrote the Liberty models of
this layout into the checkout (the LEF was equal to the committed one),
and ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record``
ran the whole sign-off (``signoff run signoff/mtr.toml -j 12 --record``),
the project's checks and the view checks on it. The checkout had no lock
folder beside it, so the command's lock check was not applicable; it is
run in the main checkout and in CI.

2 The Eco Stage
===============

A first run of the eco stage at commit ``0162f5b`` (with the port pass of
eco_07 inside repair_ss) ended with the FF miss back: repair_ss reported
SS hold at +2.5 ps in its own session, and check_ss, a fresh session on
the same database, read -0.2 ps at SS, undid all five FF swaps one after
the other without mending it, and left FF hold at -2.8 ps at
``wd_in[34]``. The clock pass and the port pass move the mean clock
arrival, and the SDC's port delays count from the register that
at_mean_arrival picks when the SDC is read, so repair_ss had timed the
port paths against a stale reference. Commit ``db841ca`` reads the SDC
(and the parasitics after it) again after those passes, and check_ss now
undoes an FF or TT swap only if that mends SS setup or hold. With it
(flow figures, one corner a session, parasitics before constraints)::

  repair_ss func ss, start           setup    -1.5 ps  hold    -7.4 ps
  after the SDC read again           setup     2.2 ps  hold   -10.1 ps
  setup round 1                      setup     4.8 ps  hold   -10.1 ps
  hold round 1                       setup     4.8 ps  hold     4.8 ps
  repair_ff func ff, start           setup   113.7 ps  hold    -2.8 ps
  hold round 1                       setup   113.7 ps  hold     1.6 ps
  repair_tt func tt, start           setup    81.5 ps  hold     5.3 ps
  check_ss func ss, start            setup     4.8 ps  hold     7.6 ps
  after 0 undone of 5                setup     4.8 ps  hold     7.6 ps
  report shift ss / tt / ff          hold 24.9 / 13.8 / 5.4 ps

The SDC read again showed a hold miss of -10.1 ps on the input path
``scan_in[14]`` into ``u_extender/u_used_mask/g_row[19].row[24]`` (SI),
which the hold round mended by the row gate's clock cells. repair_ss kept
72 swaps (the clock pass's slot and queue-entry clock cells, the port
pass, one setup and three hold swaps), repair_ff five (the even geometry
RAM's own clock buffer among them, review row D15).

3 Sign-off
==========

The verdict::

  SIGNOFF FAIL mtr (not signed off): 26 passed; failed: slack; open: clocks;
  not applicable: lock, frozen, antenna, levels, faults, record

- slack: every path meets timing in both modes at every corner; the one
  failing item is that nothing fails under the pending row mtr:slack,
  which is removed with this record. Worst slack (ps) from the run's
  figures:

  =====  ======  ======  ======  ======  ======  ======
  Mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
  =====  ======  ======  ======  ======  ======  ======
  func   +4.8    +7.6    +81.5   +5.3    +113.7  +1.6
  shift  +421.8  +7.6    +554.3  +5.3    +618.3  +1.6
  =====  ======  ======  ======  ======  ======  ======

  The worst hold at SS and TT is ``scan_in[14]`` into the used-mask row's
  SI; at FF ``u_extender/bank`` into ``u_hit_list/address_q[5]``.
- clocks (open, pending row mtr:clocks): port skew of core_clk at SS in
  function 48.2 ps against 44.45 ps, 3 of 94 port registers over, the
  worst ``u_fitter.u_link.res_data[13]`` at 536.6 ps against the mean of
  488.3 ps. The latest port registers are now the result link's
  registers, not scan-chain ends. Clock slew and the other port-skew items
  pass.
- rebuilt (the models written from this layout), drc (3 of 3, 131 of 651
  windows, 0 markers judged), lvs, routing, electrical, ir (1.98%), power
  (68.24 mW at TT), parasitics, corners, exceptions, constrained, sdc,
  macros, placement, equiv, rtl, gatesim, crossings, mutants, coverage,
  bench, design, structure, size and goals pass.

Run time: the command's groups ended after 3,064 s (routing last). The
whole ``make signoff`` (views, the command, project checks and view
checks, with every flow stage reused) took 1 h 19 min 23 s with a largest
resident size of 15.3 GB by ``/usr/bin/time``, exit 2 for the failed
sign-off and clock check. The view checks pass: LEF, netlist and SPEF
(197,188 instances linked, every loaded net annotated) and the Liberty
models at SS and FF (568 arcs each within tolerance of flat timing).

4 Project Checks
================

The four-state reset check, the scan shift (16 chains, 24,478 flops) and
its self-test, the SLVT share (22.8%, 45,026 of 197,182 cells) and the
utilization (53.37% at the start, 55.8% final) pass. The clock check
fails on register skew::

  clock     corner registers     min    mean     max    skew
  core_clk  SS         24384   451.4   520.7   582.4   131.0
  core_clk  TT         24384   338.5   390.9   433.0    94.5
  core_clk  FF         24384   274.5   317.4   357.5    83.0
  CLOCK SKEW FAIL core_clk register skew 131.0 ps at SS above 89 ps

5 What It Shows
===============

The eco stage now leaves every hold and setup path met in both modes at
every corner on this route, confirmed by the command: review rows D15 and
D16 are closed by this run. The open item of the command is the port
skew, whose late side has moved from the scan-chain ends (51.2 ps in
release_01) to the result link's registers (48.2 ps), after the eco
stage's port pass; the scan-end step at the tree (commit ``f03db15``,
run route_08) is not in this layout.
