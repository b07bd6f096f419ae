..
   ----------------------------------------------------------------------------
   release_notes.rst : release notes of mtr
   ----------------------------------------------------------------------------

======================================
MTR MIP-Track Rejector: Release Notes
======================================

Release 1.2
===========

1.2.1 Release
-------------

Release 1.2 of the MIP-track rejector is Release 1.1 with ECO c1, the
layout of run ``eco_c1_05`` (runs/eco_c1_05.rst), built in ECO c1's
patched copy from the files of commit ``6aa7e3f`` on an empty build
folder. Its whole sign-off ran in the copy with the run's own hand-off views
and gave **SIGNOFF PASS** (29 checks passed; lock, antenna, levels,
faults and record not applicable), and the project's layout checks, view
checks and view-check self-tests passed. Commit ``470e208`` holds the
run's views, its sign-off record (eco/c1/signoff.csv) and the layout
picture. The layout was built by four makes in one clone, each started
again after a commit that mended the fault that had stopped the last,
and it has not been built twice, so no single ``make signoff`` from a
clean checkout has yet given the verdict. Release 1.2 is therefore not
yet signed off, and Release 1.1 stays the signed-off release.

1.2.2 What Changed from Release 1.1, and Why
--------------------------------------------

- A hit without a partner takes the seeded mark from a marked hit in any
  slot of layer ``L - 2``, inside twice the seed window, in both of the
  seeder's paths (layer ``L - 1`` absent, or present with no hit inside
  the window). Release 1.1 searches slots 0 to 3 only, so a straight track
  whose hit before a missed layer takes slot 4 or above forms a second
  seed and can count twice (Specification, section 4; design review C1).
  The case ``one_track_gap_slots`` of bench run 4 fails on Release 1.1's
  RTL (result 0xF102 against 0xF101).
- The change is an ECO on Release 1.1's placed database, because a new
  floorplan of the changed RTL starts at 54.63% utilization against the
  frozen outline's 53.0 +/- 0.5% (run carry_01). The RTL, model and test
  change is eco/c1/c1.patch, applied by make to a copy of the project
  (``build/c1/src``), and the ECO's sign-off configuration is
  signoff/mtr_c1.toml. The frozen RTL and flow scripts are not edited.
- The ECO stage (eco/c1/patch.tcl) adds 812 registers and 5,051 copied
  cells, changes the next-state logic of the 64 mark registers and removes
  150 dead cells; eco/c1/plan.py finds them by comparing the released and
  patched synthesized netlists. It spreads the released placement again
  with a routability-driven incremental placement, with the 178 port
  cells (the cells on the nets of the signal ports) held at their
  released positions, so that the hand-off models' port arcs keep the
  wire that they leave out as short as in Release 1.1.
- A second ECO stage (eco/c1/fix.tcl, run as the copy's grt stage by
  ``make c1-grt``) edits the frozen grt stage's database where its
  figures show the causes of the first layout's three sign-off misses:
  BUFx2 hold buffers at the scan chain heads under 40 ps at FF (17 at 14
  heads in eco_c1_05), a BUFx4 on each single-load net over 60 um above
  75% of its capacitance limit (two nets in the extender), and a twin
  for each clock gate over 48 ps of clock slew at TT (none in eco_c1_05,
  whose worst leaf read 45.8 ps), all on global-route parasitics.
- The scan chains are no longer of equal count: each new flop joined the
  chain of its nearest flop (Integration Notes, section 7).

1.2.3 Figures Before and After
------------------------------

The main figures of both releases are listed below.

=========================================  ==============  ==============
Figure (specification's limit)             Release 1.1     Release 1.2
                                           (release_04)    (eco_c1_05)
=========================================  ==============  ==============
Setup, func, SS (ps)                       +7.5            +7.1
Hold, both modes, SS / TT / FF (ps)        +17.0 / +9.7    +11.8 / +5.8
                                           / +1.9          / +0.3
Shift setup at SS (ps)                     +435.5          +478.1
Port skew at SS (44.45 ps)                 36.1            19.5
core_clk register skew at SS, project      72.9            65.8
check (89 ps)
core_clk insertion at SS (600 ps)          379.6           373.9
Clock slew at TT (60 ps)                   43.4            40.4
Pins over the slew or load limits          none            none
Static IR drop (3%)                        1.77%           1.79%
Power at TT on the workload (mW)           68.16           68.48
Logic cells, placed                        193,790         199,029
Final utilization                          55.9%           57.2%
SLVT share (35%)                           23.0%           22.5%
Scan flops, longest chain                  24,478, 1,626   25,290, 1,869
Router peak (MB)                           47,817          47,837
=========================================  ==============  ==============

1.2.4 Open
----------

- No single uninterrupted ``make signoff`` from a clean checkout on an
  empty build folder has built Release 1.2: eco_c1_05 ran as four makes in
  one clone, each started again after a commit that mended the fault that
  stopped the last, and its sign-off ran with its views committed after
  they were written. Every stage ran on the inputs of ``6aa7e3f``, but the
  layout has not been built twice, so a rebuild may give models that
  differ from the committed ones (as rebuild_01 did for Release 1.1).
- Hold at FF is met by 0.3 ps in both modes.
- eco/c1/fix.tcl's margins (40 ps of hold at the chain heads, 75% of the
  capacitance limit on long nets, 48 ps of clock slew at TT) rest on
  eco_c1_02's and eco_c1_05's figures only.
- Router memory and the repeatability of the global route, as in Release
  1.1 (section 1.1.4).

1.2.5 Rebuilding
----------------

A clean checkout of the commit that the README names for Release 1.2 runs::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

with a swap file of at least 32 GB beside a 47 GB machine. It builds
Release 1.1's stages through placement, then ECO c1 and its sign-off in
``build/c1/src``. Release 1.1 itself is rebuilt from its own commit
(section 1.1.5).

Release 1.1
===========

1.1.1 Release
-------------

Release 1.1 of the MIP-track rejector is the layout that ``make signoff``
built from a clean checkout of commit ``a6545d4`` on an empty build folder,
in the release run ``release_04`` (runs/release_04.rst). The RTL is
Release 1.0's. That run's verdict was **SIGNOFF FAIL** on the rebuilt
check alone: the committed Liberty models were route_11's, an earlier build
of the same flow whose global route differed from release_04's in two nets
(section 1.1.4). Commit ``03f9d8d`` holds release_04's own models and
sign-off record, and the whole ``signoff run`` at that commit on
release_04's layout gave **SIGNOFF PASS** (29 passed; not applicable:
lock, frozen, antenna, levels, faults), with every figure equal to
release_04's own run but the RTL simulation's time. Every project check
and view check passed in release_04.

1.1.2 What Changed from Release 1.0, and Why
--------------------------------------------

- The core_clk tree is rebuilt at its cause (``2cc5520``, Specification
  section 11.3). Release 1.0's stock tree put the registers behind 317
  clock gates at 12 to 18 levels, so their arrival followed the depth of
  their gate's subtree (register skew 129.4 ps and insertion 580.4 ps at
  SS). Every flop now sits nine cells from the pin, below an H-tree, a
  tap, a branch buffer and a leaf driver that is a clone of the flop's
  clock gate or a buffer. The plan was reviewed before it was built
  (Design Review, rows K1 to K5); cts_08 and grt_07 give the tree by level
  and by sink group.
- The trunk and tap nets' rule doubles the spacing only (``3bc295e``),
  since a double-width rule left 208 router violations (route_09).
- The scan stitch cuts each clock group at gaps and buffers a link that
  stays over 35 um (``8df4b17``, scan_01), since Release 1.0's worst slew
  (386.7 ps at SS) was a 112 um scan link between two clock groups.
- The global-route stage repairs slew with a margin of 25% and again after
  its timing repair (``6fc68d4``, grt_06), since long nets read up to 1.45
  times their estimated capacitance once extracted.
- The global-route stage buffers, at the driver, every register pin whose
  hold from an input port is under 25 ps on placement parasitics, before
  the global route (``e0ede5e``, ``eabad20``, hold_01), since such paths
  lost 11.6 to 15 ps of hold by sign-off and scan_in[14] missed FF hold by
  1.6 ps on route_09.
- The hand-off SDC views carry every port delay as numbers and are checked
  in sta with the views alone (``8902789``, sdc_01).
- The route stage checks free memory and swap against the router's
  measured peak before it starts (``0727ebe``).

1.1.3 Figures Before and After
------------------------------

=========================================  ==============  ==============
Figure (specification's limit)             Release 1.0     Release 1.1
                                           (release_02)    (release_04)
=========================================  ==============  ==============
Setup, func, SS / TT / FF (ps)             +3.1 / +79.8    +7.5 / +72.7
                                           / +110.1        / +111.4
Hold, both modes, SS / TT / FF (ps)        +2.2 / +3.2     +17.0 / +9.7
                                           / +1.4          / +1.9
Shift setup at SS (ps)                     +438.8          +435.5
core_clk register skew at SS, project      129.4           72.9
check (89 ps)
core_clk insertion at SS (600 ps)          580.4           379.6
Port skew (44.45 ps)                       40.3            36.1
Clock slew at TT (60 ps)                   48.4            43.4
Pins over the slew limit (320 ps)          3 at SS, 23     none
                                           at FF
Static IR drop (3%)                        1.90%           1.77%
Power at TT, clock network (mW)            68.23 (15.27)   68.16 (15.16)
Placed cells                               197,095         193,790
Final utilization                          55.8%           55.9%
SLVT share (35%)                           22.8%           23.0%
Wire (um) and vias                         1,090,782 and   1,067,048 and
                                           1,825,679       1,793,710
Router peak (MB)                           47,801          47,817
make signoff, wall time                    5 h 6 min       4 h 33 min
=========================================  ==============  ==============

1.1.4 Open
----------

- Repeatability: release_04 and route_11 ran the same flow scripts on
  byte-equal databases up to the tree stage, and their global-route
  databases hold equal instances, placements and connections, but the
  guides of two nets differ (``u_front.u_seeder/_02639_`` and
  ``u_front.u_seeder/net19764``), and the detailed route differs from
  there on (32,544 against 32,699 violations after the first iteration).
  The cause was not found. Release 1.0 repeated route_08 exactly. A new
  build from a clean checkout can thus give models that differ from the
  committed ones, and the rebuilt check then fails.
- Router memory: 47,817 MB at its peak, so the route needs swap beside a
  47 GB machine. The best attempt (mem_02: the M1 to M2 rail vias at a
  0.54 um cut pitch, 38,873 MB at 7 threads over iterations 0 to 2 and
  40,306 MB at 14 threads in iteration 0, the same violations as the
  stock grid) is not in the flow.
- Hold at FF is met by 1.9 ps.

1.1.5 Rebuilding
----------------

A clean checkout of ``a6545d4`` (or of ``03f9d8d``, whose flow is the
same) runs::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

with the tools of section 1.0.4 and a swap file of
at least 32 GB beside a 47 GB machine.

Release 1.0
===========

1.0.1 Release
-------------

Release 1.0 of the MIP-track rejector is the layout that ``make signoff``
built and judged from a clean checkout of commit ``b578fca`` on an empty
build folder, in the release run ``release_02`` (runs/release_02.rst). Its
verdict is **SIGNOFF OPEN**: the block is not signed off, and its open
items are listed in section 1.0.3 and in ``signoff/pending``. It replaces the
first release run, ``release_01`` at commit ``8c4c351`` (SIGNOFF FAIL,
runs/release_01.rst), whose misses later commits closed (section 1.0.5).

1.0.2 Contents
--------------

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

1.0.3 Verdict and Open Rows
---------------------------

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

1.0.4 Rebuilding
----------------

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

1.0.5 Before and After Release 1.0
----------------------------------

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

1.0.6 Toward Release 1.1
------------------------

This section was written before Release 1.1 was made (see Release 1.1
above). Release 1.1 is to be the same RTL with a layout that signs off, built by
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
