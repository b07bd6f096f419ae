..
   ----------------------------------------------------------------------------
   cts_02.rst : second clock tree and global route, with repair
   ----------------------------------------------------------------------------

=====================================================
Run cts_02: Clock Tree and Global Route after Repair
=====================================================

1 Run
=====

The three causes found in run cts_01 were fixed in the scripts and the
block was built again with ``make gds`` from placement on, on the RTL of
commit 785633c. Placement (run place_05) differs from place_04 only in
the order of the scan chains. The stages were run with 8 threads up to
global route and 6 threads for detailed routing. The changes were these:

1. Scan chains are ordered by the clock net of each flop before location
   (flow/scan_stitch.tcl). In cts_01 most hold failures were shift paths
   between a free register and its neighbour behind a clock gate, whose
   clock arrived about 107 ps later.
2. Each SRAM clock pin gets a buffer of its own, placed beside the macro's
   pin edge and driven from the parent net of the leaf of its nearest free
   flop (flow/cts.tcl). In cts_01 the pins hung on the leaf nets directly.
3. The reset pins' input delays count from the ideal edge, because their
   ``set_max_delay -ignore_clock_latency`` bound leaves clock latency out.
   In shift the resets are timed like the other tester inputs.
4. The global route stage repairs slew and load, then setup, then hold at
   SS and FF, each followed by detailed placement and incremental routing.

A first global route (grt_01) left 77 pins above the 320 ps slew limit,
every one on the ``scan_en`` tree (worst -68.0 ps at the clock gates of the
fit queue), because ``repair_design`` leaves a net under case analysis
alone. The stage now lifts the case analysis around ``repair_design``, and
the second run (grt_02) repaired 12 nets with 14 buffers and left no slew,
capacitance or fanout violation.

2 Clock Tree
============

The clock arrival after the tree and detailed placement is given below.
Late arrival is at SS and early arrival at FF, both derated.

========  =========  =====  =========  ==================  ===========
Clock     Sinks      Pins   Late mean  Late range          Late spread
========  =========  =====  =========  ==================  ===========
core_clk  registers  24213  526.8 ps   457.8 to 583.0 ps   125.3 ps
core_clk  SRAMs      6      558.8 ps   549.5 to 572.0 ps   22.5 ps
fab_clk   registers  94     124.5 ps   121.3 to 129.7 ps   8.3 ps
========  =========  =====  =========  ==================  ===========

The register spread fell from 165.8 ps to 125.3 ps. The cause of the
change was not isolated, since the SRAM buffers and the new chain order
came in one run. The gated branches still set the spread, as in cts_01.

3 Timing
========

The slack at each step of both runs is given below, in ps, with placement
parasitics up to detailed placement and global-route parasitics after.

=================================  =======  ==========  ========  =========
Step                               WNS SS   TNS SS      Hold SS   Hold FF
=================================  =======  ==========  ========  =========
cts_01 after the tree              -228.5   -2,833.0    -132.2    -86.5
cts_01 after hold repair           -101.4   -213.1      -112.6    -68.3
cts_01 after global route          -155.3   -2,828.3    not run   not run
cts_02 after the tree              -193.8   -3,703.3    -102.9    -67.8
cts_02 after setup repair          -42.5    -106.9      -102.9    -67.8
cts_02 after hold repair           -42.9    -108.6      +9.7      +4.4
cts_02 after global route          -26.4    -1,098.6    -17.6     -39.7
cts_02 after global-route repair   +0.2     0.0         +8.8      +4.5
=================================  =======  ==========  ========  =========

Hold repair after the tree started from 3,696 violating endpoints, against
11,157 in cts_01, and inserted 8,316 buffers, against 13,143. It met hold
in both scenes. After the tree, the worst setup path ran from the reset
synchronizer into the enable of the extender's run gate (-42.9 ps), through
a NAND2 with 165.6 ps of delay at the gate's pin. Global-route repair
cleared it together with the result outputs, and setup at FF stayed at
+93.4 ps. The router kept zero overflow. The hot spots of its first rip-up
iteration lie over the east hit-list pair, as in cts_01::

  x 200-220 um  y 120-140 um  Horizontal overflow  1333
  x 200-220 um  y  80-100 um  Horizontal overflow  1178
  x 180-200 um  y 120-140 um  Horizontal overflow  1158

Global-route estimates of SRAM paths rest on the macros' typical-only view
and are estimates. Detailed routing follows in run route_01.
