..
   ----------------------------------------------------------------------------
   release_notes.rst : release notes of mtr
   ----------------------------------------------------------------------------

=========================================
MTR MIP-Track Rejector: Release 1.0 Notes
=========================================

1 Release
=========

Release 1.0 of the MIP-track rejector is the layout that ``make signoff``
built and judged from a clean checkout of commit ``b578fca`` on an empty
build folder, in the release run ``release_02`` (runs/release_02.rst). Its
verdict is **SIGNOFF OPEN**: the block is not signed off, and its open
items are listed in section 3 and in ``signoff/pending``. It replaces the
first release run, ``release_01`` at commit ``8c4c351`` (SIGNOFF FAIL,
runs/release_01.rst), whose misses later commits closed (section 5).

2 Contents
==========

- Specification, interface and integration notes (doc/specification.rst,
  doc/interface.rst, doc/integration.rst) and the design review with the
  test or run that covers each finding (doc/design_review.rst).
- The RTL of every unit (rtl/), frozen at commit ``785633c`` with the C1
  change of the design review on top, and the Python reference model
  (model/).
- The self-checking testbench with its run list (tb/, tb/README.rst), the
  generated cases (tests/), coverage and mutation runs through the
  sign-off command.
- Constraints of the functional and scan shift modes (constraints/).
- The flow from RTL to GDS (flow/, Makefile): synthesis, a fixed floorplan
  of 309.42 x 206.28 um with six SRAM macros, power grid to M9, scan
  insertion with 16 chains, placement, clock tree, global route with
  repair, detailed route, an eco stage of threshold-flavor swaps, finish
  and GDS.
- The hand-off views (``make handoff``, doc/handoff.rst): GDS, LEF
  abstract, netlist, SPEF, Liberty models at SS and FF and the SDC of both
  modes. The LEF and both Liberty models are committed in views/ and the
  sign-off compares them with freshly built ones.
- The run records (runs/) and the sign-off table (runs/signoff.csv).

3 Verdict and Open Rows
=======================

The whole ``signoff run`` of release_02 (all checks, both modes, SS, TT
and FF) ended::

  SIGNOFF OPEN mtr (not signed off): 27 passed; open: electrical; not
  applicable: lock, frozen, antenna, levels, faults, record

What is open:

- electrical (pending row mtr:electrical): slew over the 320 ps limit
  at 3 pins at SS (386.7 ps at the seeder's scan input on a 112 um
  scan link between two clock groups of chain 10) and 23 pins at FF (325.6
  ps on a seeder net of high fanout and the fit queue gates' scan enable),
  in both modes. The timing of these paths is met at every corner.
- The project's clock check: register skew of core_clk 129.4 ps at SS
  against the specification's 89 ps; insertion 580.4 ps inside 600 ps
  (pending row clock_skew).

Every path is met in both modes at every corner (function setup SS / TT /
FF +3.1 / +79.8 / +110.1 ps, hold +2.2 / +3.2 / +1.4 ps), the port registers of core_clk lie
within 40.3 ps of the mean against 44.45 ps, and DRC, LVS, routing,
IR drop (1.90%), power (68.23 mW at TT), equivalence, gate-level simulation,
bench, coverage, mutants, crossings, the committed views and the other
checks pass; runs/release_02.rst gives every figure.

4 Rebuilding
============

The tools are the installed ``signoff`` command, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (``$FLOW_HOME``), Yosys with
``read_slang``, Verilator, Icarus Verilog, KLayout, Python 3 with pytest
and ``$PYTHON_EXE`` with the klayout module, and jemalloc
(``libjemalloc2``). From a clean checkout::

    ln -s /a/scratch/folder build    # optional: the build folder is large
    make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_THREADS=12

The release run took 3 h 51 min for ``make gds`` and 5 h 6 min for the whole
``make signoff`` on 15 cores (exit status 2, for the project's clock check; the sign-off run itself ended with exit 0), with a router
peak of 47.8 GB. The route needs swap beside a 47 GB machine (32 GB were
added for release_01).

``make handoff`` builds the views and their checks alone, and ``make ci``
is the continuous-integration subset (README).

5 Before and After Release 1.0
==============================

Between the first release run and this one, two changes closed its
command misses, and their layout route_08 (runs/route_08.rst, sign-off
signoff_09) is the layout that release_02 rebuilt:

- The eco stage reads the SDC again after its clock and port passes
  (``db841ca``) and takes the SRAM clock pin as a clock input, which closed
  the FF hold miss at the SRAM input (signoff_08).
- The tree stage moves late scan-chain ends to flops near the mean arrival
  (``f03db15``), which closed the port window.

After the release, the global-route stage repairs slew with a margin of
25% and again after its timing repair (``6fc68d4``, run grt_06), aimed at
the open slew, and a trial puts every early register of core_clk on a
buffer below its leaf (``b376687``, run cts_07, not in the flow), aimed at
the register skew. Neither is in a routed layout yet, so ``make gds`` at
a later commit does not rebuild Release 1.0; a clean checkout of
``b578fca`` does.

6 Toward Release 1.1
====================

Release 1.1 is to be the same RTL with a layout that signs off, built by
one ``make signoff`` from a clean checkout. It has not been made yet. The
changes below are in the flow since Release 1.0, and each names the run
that judged it.

- The core_clk tree is rebuilt at its cause (``2cc5520``,
  Specification section 11.3): every flop sits nine cells from the pin,
  below an H-tree, a tap, a branch buffer and a leaf driver, which is a
  clone of the flop's clock gate or a buffer. The plan was reviewed before
  it was built (Design Review, rows K1 to K5). On Release 1.0's placement
  the register skew at SS fell from 146.2 to 50.7 ps and the insertion
  from 588.7 to 401.6 ps on placement parasitics (cts_08), and the
  project's clock check passes on the global-route estimates of the
  stage's result with 53.0 ps and 386.7 ps (grt_07), against 129.4 and
  580.4 ps extracted on Release 1.0.
- The scan stitch cuts each clock group at gaps and buffers a link that
  stays over 35 um, so that no long scan wire loads a flop's functional
  net (``8df4b17``, scan_01: 89 such links to none). With the slew
  margin of 25% at global route (``6fc68d4``, grt_06) it is aimed at the
  slew misses of mtr:electrical.
- The hand-off SDC views carry every port delay as numbers and no longer
  source the sign-off's Tcl, and the project's view check reads them in
  sta with the views alone (``8902789``, sdc_01).
- The global-route stage buffers, at the driver, every register pin whose
  hold from an input port is under 25 ps (``e0ede5e``, hold_01), aimed at
  the FF hold miss at scan_in[14] that three sign-off runs showed.
- The route stage checks the machine's free memory and swap against the
  router's measured peak before it starts (``0727ebe``). The router's
  worker size can be set for a trial, and a first iteration with 5-gcell
  workers peaked at 41.6 GB against about 46 GB (mem_01).

The first route of the new tree, route_09 (a trial on Release 1.0's
placement, runs/route_09.rst), passes the project's clock check on the
extracted layout with 74.5 ps of register skew and 364.6 ps of insertion
at SS, has no pin over the slew limit at any corner, and keeps the port
registers within 27.8 ps of the mean. Its whole sign-off run failed on
DRC and routing, from the trunk's double-width rule that ``3bc295e``
removed, and on hold at FF by 1.6 ps at one scan_in[14] input path. These
misses stood in ``signoff/pending`` until route_11.

The first release run toward Release 1.1, release_03 at ``e0ede5e``,
stopped in its global-route stage, where the input-port hold step's new
nets crashed the next repair (runs/release_03.rst); ``eabad20`` runs the
step before the global route. Its build, carried on from that stage as
route_11 (runs/route_11.rst, a trial and not a release), is the first
layout of the flow as it now stands. No check fails on it: the router
ended clean, and sign-off's DRC, LVS, routing, slack (setup +7.7 ps at
SS, hold +1.5 ps at FF), clocks (port skew 36.1 ps), electrical (no pin
over a limit at any corner), IR drop (1.77%), power (68.16 mW at TT) and
equivalence pass, as does the project's clock check (72.5 ps of register
skew and 379.3 ps of insertion at SS). Its verdict, SIGNOFF FAIL, came
from the repository's own records alone: route_09's pending rows, which
were then removed, Release 1.0's Liberty models, which route_11's
replaced in views/, and Release 1.0's runs/signoff.csv, which the release
run rewrites with ``--record``. The router still peaks at 47.8 GB.
