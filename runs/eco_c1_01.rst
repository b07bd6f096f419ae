..
   ----------------------------------------------------------------------------
   eco_c1_01.rst : ECO c1 with the new cells beside their neighbours
   ----------------------------------------------------------------------------

=================================================================
Run eco_c1_01: ECO c1 with the New Cells Beside Their Neighbours
=================================================================

1 Run
=====

ECO c1 searches every slot of layer L - 2 for the seeded mark in both of
the seeder's paths (Specification, section 4). The RTL, model and test
change is eco/c1/c1.patch, and ``make c1-signoff`` applies it to a copy of
the project in ``build/c1/src``. The released stages up to placement were
those of rebuild_01 (Release 1.1's frozen flow from a clean checkout),
copied into the build folder, so make found their inputs unchanged. The
run used the files that were then committed as ``68cb141``, and
``THREADS=8 ROUTE_THREADS=14 SIGNOFF_THREADS=12``.

2 ECO Stage
===========

The copy's synthesis gave 186,884 cells and 31,264 um2 of cell area
(Release 1.1: 180,902 cells, 30,548 um2). eco/c1/plan.py compared the two
synthesized netlists. A register's input was taken as changed where the
two netlists' random simulations of it differ (4,096 patterns from equal
register and port values) or where it depends on a new register, and the
copy of its cone stopped at every net whose structure or simulation the
released netlist also has. The plan's report is listed below.

==================================  ===========
Item                                Count
==================================  ===========
Registers renamed by the patch      96
New registers                       812
Changed registers                   64 (``marks_even``, ``marks_odd``)
Copied cone cells                   5,051
Dead cells removed                  150
==================================  ===========

Each new cell was placed at the mean of the placed cells on its nets, and
the placement was legalized (largest move 21.5 um). Each new flop joined
the chain of its nearest ``core_clk`` flop. After ``repair_design`` the
worst setup slack was -119.1 ps, and ``repair_timing`` brought it to 0.0
ps. The stage took about 5 minutes. The sign-off's equiv check passed on
the stage's database against the copy's synthesized netlist (6 of 6
items, 95 s).

A second run of the stage gave the same edits file, byte for byte, and
one instance of 188,933 with another orientation
(``u_fitter.u_sums/g_source\[0\].u_yz.u_tree/_1254_``, MY against R0), so
the stage's mirroring step does not repeat exactly.

3 Tree and Global Route
=======================

The tree stage ended at -1.8 ps of SS setup (TNS -5.0 ps) and +3.5 ps of
FF hold, close to rebuild_01's -1.2 ps and +4.9 ps. The global route then
did not converge. Its congestion reports, one an iteration, gave the total
overflow below (rebuild_01 for comparison).

=========  ==============  ==============
Iteration  eco_c1_01       rebuild_01
=========  ==============  ==============
2          46,556          772
3          27,167          94
4          25,051          5
5          24,349          3
10         23,379          (none after 6)
19         23,990
=========  ==============  ==============

The run was stopped in iteration 19, at 3.5 minutes an iteration. The
overflowing gcells lay at x 115 to 160 um and y 115 to 130 um, on nets of
the copied cells, the new ``older_slot`` flops and the stage's
``list_write_data``, for example::

  violation type: Horizontal congestion
    srcs: net:u_front.iso_y\[7\] net:u_front.u_seeder/c1__39043___Y ...
    comment: capacity:15 usage:17 overflow:2

4 Diagnosis and Fix
===================

The new cells had gone where their nets pulled them, into the seeder and
stage region that was already the densest of the block. In 20 um bins the
new cells added 119.7 um2 to the bin at x 140 um, y 120 um, which rose to
90% of its area, and 154.9 um2 to its western neighbour (68%).

A standalone global route of the placed database (the flow's layer
adjustments, up to 40 extra iterations, no tree) separated the cases in a
few minutes each:

==============================================  ==========================
Placement                                       Global route
==============================================  ==========================
Release 1.1 (rebuild_01)                        no overflow after 7
                                                extra iterations, 1,321,981
                                                um
eco_c1_01's ECO stage                           still overflowing after 9
                                                extra iterations, stopped
Released placement spread again with the new    no overflow after 7
cells unplaced, by ``global_placement           extra iterations, 1,373,033
-incremental -routability_driven -density       um
0.62``
==============================================  ==========================

The spread placement's timing after repair (-16.1 ps, TNS -37.4 ps at SS)
was close to the released place stage's (-19.1 ps, TNS -48.6 ps). The ECO
stage was changed to that placement (eco/c1/patch.tcl), and run eco_c1_02
took it.
