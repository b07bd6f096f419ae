..
   ----------------------------------------------------------------------------
   cts_05.rst : clock nets split at the tree, judged at global route
   ----------------------------------------------------------------------------

===================================================================
Run cts_05: Split Clock Nets and Shift Hold, Judged at Global Route
===================================================================

1 Run
=====

``make grt THREADS=8`` at commit 7fa1b90, on the placement of grt_05
(which repeats place_07), so that the tree and grt stages ran again: the
tree stage with the split of slow clock nets, and the grt stage with its
shift session's hold repair and a 10 ps functional hold margin. The run
stops at global route, by plan: a detailed route takes 2 hours 26 minutes
(route_04), which with the finish stage and a sign-off run does not fit in
what was left of the working session. The figures are the stages' own
records (``build/flow/runs.txt``), on placement parasitics for the tree and
the shift session and on global-route parasitics after the global route.

2 Split Clock Nets
==================

The tree stage's new step (flow/cts.tcl, section "Clock pins on long
wires") found, on placement parasitics at SS::

  clock pins over 45 ps at SS: 12 on 4 nets, worst 160.4 ps
    clknet_6_10__leaf_core_clk_regs: 1 pins at 152.1 2.6 um, driver at 88.5 80.9 um
    clknet_4_7__leaf_u_extender\/run_clk: 2 pins at 147.5 134.9 um, driver at 117.7 157.5 um
    clknet_6_39__leaf_core_clk_regs: 1 pins at 244.0 179.1 um, driver at 250.9 142.7 um
    clknet_4_0__leaf_u_hit_list\/g_word\[2\].skid_clk: 8 pins at 176.4 101.8 um, driver at 220.9 102.5 um
  worst clock pin slew at SS after the split: 38.3 ps

The first net is the core reset synchronizer's first stage, at the south
edge beside its port, and the last the eight skid registers of hit-list
word 2 that global route read at 77 to 82 ps at TT in grt_05. A scratch
session found that the timing graph took in the new buffers only once the
SDC was read again (their slews read 0 before), so the step reads it again
after the split.

The register arrival figures after the tree, against cts_04 (grt_05):

==========================  ===================  ===================
Figure                      cts_04 / grt_05      cts_05
==========================  ===================  ===================
Cells after the tree        202,730              202,702
Clock buffers               3,490                3,494
Late arrival mean           542.2 ps             542.0 ps
Late arrival min / max      466.8 / 605.1 ps     460.1 / 605.1 ps
Late arrival spread         138.3 ps             145.0 ps
Worst clock pin slew, SS    160.4 ps             38.3 ps
==========================  ===================  ===================

The split pins now arrive earlier, which widens the spread by 6.7 ps at
its low end; the latest register is unchanged.

3 Shift Hold
============

The shift session buffered the reset synchronizers' D pins (9 and 3
buffers) and then found 6 more shift hold misses, all scan-in pins
between registers, worst -18.7 ps at FF at a seeder lane's SI pin
(``u_front.u_seeder/g_lane[8].u_lane.key_dy[4]``), where the capture
flop's clock arrives 53 ps after the launch flop's. ``repair_timing
-hold`` with the input ports left out inserted 6 buffers::

  slack shift, placement parasitics, after 12 reset buffers
  hold   ss  WNS     -9.9 ps  TNS      -34.7 ps
  hold   ff  WNS    -18.7 ps  TNS      -81.1 ps
  slack shift, placement parasitics, after the hold repair
  hold   ss  WNS     21.0 ps  TNS        0.0 ps
  hold   ff  WNS      5.1 ps  TNS        0.0 ps

4 Global Route
==============

The global-route stage's record, with grt_05's scratch try (the same
stage with the clock buffer upsizing, on cts_04's tree) beside it:

==============================  ===================  ===================
Figure                          grt_05 (scratch)     cts_05
==============================  ===================  ===================
Overflow after global route     0                    0
Setup SS after global route     -54.6 ps             -53.3 ps
Hold FF after global route      -7.7 ps              -10.1 ps
Setup SS, final                 +1.0 ps              +1.4 ps
Hold SS / FF, final             +10.3 / +9.7 ps      +10.8 / +9.6 ps
==============================  ===================  ===================

Clock slew at TT on the global-route parasitics of the final database, from
a scratch session (TT scene, ``estimate_parasitics -global_routing``,
``report_slews -scenes tt`` on every register clock pin over 40 ps at SS)::

  TT clock pin slew on global-route parasitics: over 50 ps 0, over 45 ps 0,
  worst 39.63 at u_config/u_layer_table/g_layer[0].u_window.value[14]$_SDFF_PP0_/CLK

against 10 pins over 50 ps and 87.8 ps at the reset synchronizer in grt_05.
Since the slow corner is never faster than the typical one, pins at or
under 40 ps at SS are under 40 ps at TT too, so no pin of the block is
over 40 ps at TT on these parasitics. The extracted figure is not
known until the block is routed.

5 Outcome
=========

The split is kept in the tree stage and the shift repair in the grt
stage (commit 7fa1b90). Setup and functional hold at global route are as
in cts_04, and the clock slew at TT is under the 60 ps limit with 20 ps to
spare on global-route parasitics. The next step is a detailed route of
this database and a whole sign-off run on it. The register arrival spread
(145.0 ps late at SS) and the insertion delay are unchanged in kind: the
tree's balance between gated and free branches is still open.
