..
   ----------------------------------------------------------------------------
   carry_01.rst : the carried mark from every slot against the start utilization
   ----------------------------------------------------------------------------

==================================================================
Run carry_01: The Carried Mark from Every Slot of Layer L - 2
==================================================================

1 Run
=====

A straight track with one missed layer forms a second seed after the gap
when its hit before the gap sits in slot 4 or above of its layer, because
the seeder searches only slots 0 to 3 of layer ``L - 2`` for a marked hit
(Specification, section 4). The track can then count twice, and the veto
can fire on one track. This run measured what a search of all 32 slots
costs, in both of the seeder's paths: (a) layer ``L - 1`` absent, where the
32 seed lanes already compare the hit with layer ``L - 2``, and (b) layer
``L - 1`` present without a hit in the seed window, where the seeder keeps
four slots of the layer word two back and compares them with four box
lanes.

Every variant was built from clean clones in scratch folders, with
``make floorplan THREADS=4`` and, where given, ``make place``. The start
utilization is given twice: as the floorplan stage prints it (synthesized
cells, scan growth, taps and macros over the core), and as the project's
floorplan check computes it from ``2_floorplan.odb``, which also counts
the tie cells that ``repair_tie_fanout`` adds (``flow/report_cells.tcl``
and ``scripts/check_utilization.py``). The check allows 53.0 +/- 0.5
points, and the stage stops outside 52 to 54%. For the two variants over
54% the stage's limit was widened to 55% in the scratch copy only, so that
the database was written.

Branch ``c1-all-slots`` holds the complete change, with the reference model,
Specification 4 and a new case ``one_track_gap_slots`` (tags 0xF1 to 0xF4,
the hit before the gap in slot 4 and in slot 31, with the missed layer
empty and with one far hit in it) in bench run 4. Branch ``c1-skip-path``
holds path (a) alone. Neither is merged.

2 Figures
=========

The start utilization of each variant is listed below. The baseline is
the RTL of Release 1.1 (commit ``2197d3e``); the others are that RTL with
the change named. "Dead logic removed" adds ``eliminate_dead_logic`` after
``link_design`` in the floorplan stage (run netlist_01), which removed 1,562
cells.

==========================================  ==============  =======  =======
Variant                                     Synthesized     Stage    Check
                                            cells (um2)
==========================================  ==============  =======  =======
Baseline, 4 slots in both paths             23,102.9        53.08%   53.37%
Path (a) at 32, path (b) at 4               23,158.9        53.18%   53.47%
Path (a) at 32, dead logic removed          23,026.1        52.96%   53.16%
Both paths at 32                            23,818.9        54.34%   54.63%
Both paths at 32, dead logic removed        23,686.0        54.12%   54.31%
==========================================  ==============  =======  =======

Branch ``c1-all-slots`` at ``5695477`` gave the same stage figure (54.32%,
refused) from a clean clone. With the stage's limit widened, ``make place
THREADS=6`` placed it as listed below, against Release 1.1's placement in
run release_04.

==============================  ===================  ==========================
Figure at placement (SS)        release_04           c1-all-slots
==============================  ===================  ==========================
Cells                           189,410              195,801
Utilization                     53.1%                54.4%
core_clk WNS, TNS               -19.1 ps, -48.6 ps   -35.9 ps, -85.7 ps
Failing endpoints               3 ``res_data``       6 ``res_data`` ports
                                ports
Worst register path             not recorded         +84.0 ps (seeder box
                                                     bounds)
==============================  ===================  ==========================

The failing endpoints are the result link's output ports, which the tree
stage's port-budget repair takes over, as in place_07 and place_08. Path
(a) alone placed with a WNS of -54.1 ps on the same ports, and its changed
registers kept 174 ps or more.

On the branch, ``make model-test`` passed (132 tests), every bench run
passed in Verilator (7.5 s for all twelve), and the workload run gave the
1,026-cycle event interval and the 2.53% stall share of Release 1.1, since
the change adds no cycle. Run 4 on the RTL of ``bf44a97`` fails on the new
case, with ``BENCH FAIL 68979.733 ns: one_track_gap_slots event 0: result
f102, expected f101``, and each of four hand mutants (slots 4 to 31, or
slot 31 alone, left out of either path) fails it too (tb/README.rst on the
branch).

3 Cause
=======

The search of path (b) needs the whole layer word two back. While the
seeder tests a hit of layer ``L``, the block holds the 32 hits of ``L - 1``
for the partner search, the hits of ``L`` staged so far, and now all 32 hits
of ``L - 2``. That is 28 slots more than today, 672 scan flops at
0.3645 um2 each, or 245 um2 before any compare. The project's check leaves
78.5 um2 to 53.5% on Release 1.1's RTL, and 274 um2 with the dead logic
removed. The 28 box lanes add 410 um2 more (14.6 um2 a slot), so both
paths at 32 slots cost 775 um2, 1.26 points. Path (a) costs 62 um2,
because its compares exist already.

The other place for the word two back is the hit-list memory, whose one
port the extender uses almost every cycle. The workload run counts
EXTEND_BUSY 3,755 and EXTEND_STALL 95 over its six events, so under 4%
leaves about 55 stall cycles for the run. Reading the word once a layer
takes about 18 port cycles an event during extension (a share of about
5.4%) and still needs a 768-flop register for the word. Reading it for
each lone hit takes up to 480 cycles an event. Neither keeps the stall
target. These two are estimates from the workload's counts; neither was
built.

4 What Stays Open
=================

No variant that searches every slot in both paths keeps the start
utilization of 53% in the frozen outline. The search of all 32 slots is
the branch's, ready to be laid out if the start utilization or the
outline is allowed to change; Release 1.1's RTL keeps the four-slot limit.
Path (a) alone fits (53.47%), but leaves the case of a missed layer that
holds another hit, which is the common one in a busy event. None of the
variants was taken through the tree, route or sign-off, and the
equivalence check of the removed dead logic was not run.
