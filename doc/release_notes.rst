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
built and judged from a clean checkout of commit ``8c4c351`` on an empty
build folder, in the release run ``release_01`` (runs/release_01.rst). Its
verdict is **SIGNOFF FAIL**: the block is not signed off, and its misses are
listed in section 3 and in ``signoff/pending``.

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

The whole ``signoff run`` of release_01 (all checks, both modes, SS, TT
and FF) ended in SIGNOFF FAIL with 24 checks passed. What did not pass:

- slack: hold at FF -2.8 ps in both modes at one endpoint, ``wd_in[34]``
  of the even geometry RAM's macro. Setup is met in both modes at every
  corner (+4.8 ps at SS in function) and hold everywhere else (+2.2 ps at
  SS, +3.3 ps at TT). The eco stage now mends it (eco_07, +1.6 ps at FF),
  which a sign-off run has not yet confirmed. Pending row mtr:slack.
- clocks: port skew of core_clk at SS, 51.2 ps against 44.45 ps, at 5 of
  94 port registers, all late scan-chain ends behind the fitter's clock
  gates. Pending row mtr:clocks, with three attempts.
- electrical: no pin breaks a limit; the check failed only because its
  pending row had nothing left under it, and the row is removed.
- rebuilt: the committed Liberty models were those of the earlier layout
  (eco_06); the models of release_01 are committed with this release.

DRC, LVS, routing, IR drop (2.0%), power (68.23 mW at TT), equivalence,
gate-level simulation, bench, coverage, mutants, crossings and the other
checks pass. The project's own clock check reads the core_clk register
skew at SS against the specification's 89 ps, which stays open (pending
row clock_skew); runs/release_01.rst gives every figure.

4 Rebuilding
============

The tools are the installed ``signoff`` command, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (``$FLOW_HOME``), Yosys with
``read_slang``, Verilator, Icarus Verilog, KLayout, Python 3 with pytest
and ``$PYTHON_EXE`` with the klayout module, and jemalloc
(``libjemalloc2``). From a clean checkout::

    ln -s /a/scratch/folder build    # optional: the build folder is large
    make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_THREADS=12

The release run took 4 h 2 min for ``make gds`` and 5 h 23 min (exit status 2, for the failed sign-off and clock check) for the whole
``make signoff`` on 15 cores, with a router peak of 47.8 GB. The route
needs swap beside a 47 GB machine (32 GB were added for release_01).

``make handoff`` builds the views and their checks alone, and ``make ci``
is the continuous-integration subset (README).

5 After Release 1.0
===================

Two runs after the release closed its two command misses on a new layout,
which is not yet a release (runs/signoff_08.rst, runs/route_08.rst):

- The eco stage reads the SDC again after its clock and port passes
  (``db841ca``); on release_01's route the whole sign-off signoff_08 met
  every path in both modes at every corner (FF hold +1.6 ps).
- The tree stage moves late scan-chain ends to flops near the mean arrival
  (``f03db15``); its layout route_08 gave SIGNOFF OPEN in signoff_09 (commit
  ``7f31ccd``): 27 checks passed, port skew 40.3 ps, every path met; open is
  the slew of that route at SS and FF (pending row mtr:electrical), and the
  project's register skew (129.4 ps) stays open.

Release 1.0 is to be remade from that layout by one ``make signoff`` from
a clean checkout; until then its figures are release_01's.

