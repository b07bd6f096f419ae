..
   ----------------------------------------------------------------------------
   grt_05.rst : global-route trials of the repairs that the eco stage held
   ----------------------------------------------------------------------------

==================================================================
Run grt_05: Shift Hold, Clock Slew and Hold Margin at Global Route
==================================================================

1 Runs
======

The repairs that eco_01 made on the routed database were moved ahead of
detailed routing, so that the route stage routes their cells with the
rest and no route of touched nets is needed. ``make cts THREADS=8`` was run
from an empty build folder at commit 3d2ea2e, and then three tries of the
grt stage (``make grt THREADS=8``) on its tree, each stopped or failed as
given below: the first two with the clock buffer upsizing of section 3 and
a 16 ps hold margin, not committed, and the third with the scripts of
commit 9daa6e3. A fourth ran in a scratch folder (``MTR_BUILD``) beside
them, from an uncommitted copy of the stage's script with the upsizing, the
parasitics estimated again after it, and a 10 ps margin.
Synthesis to the tree repeated place_07 and cts_04 to the figure: 189,152
placed cells, WNS -44.2 ps after placement, 202,730 cells and 3,490 clock
buffers after the tree, register arrival spread 138.3 ps.

2 Shift Hold before Routing
===========================

The new first session of the stage (flow/shift_hold.tcl) reads the shift
SDC on the tree's database and buffers the two reset synchronizers' D pins
until their hold slack reaches 20 ps on placement parasitics. Its record::

  slack shift, placement parasitics, before
  hold   ss  WNS    -72.7 ps  TNS      -72.7 ps
  hold   ff  WNS    -67.2 ps  TNS      -74.1 ps
  u_core_reset.stage_0$_DFF_P_/D: hold -72.7 ps, 10 buffers, then 26.9 ps
  u_fab_reset.stage_0$_DFF_P_/D: hold -6.9 ps, 3 buffers, then 21.6 ps
  slack shift, placement parasitics, after 13 reset buffers
  hold   ss  WNS     21.0 ps  TNS        0.0 ps
  hold   ff  WNS      1.6 ps  TNS        0.0 ps

The session took 6 minutes. Placement parasitics read the core reset path
at -72.7 ps where route_04's extracted layout read -30.2 ps at SS
(signoff_03), so the 13 buffers are likely more than the routed layout
needs; that costs nothing but area, because the functional SDC sets a
false hold path and a 889 ps maximum delay from the reset ports. The
figure on extracted parasitics is not known until a route is run.

3 Clock Slew Screen at Global Route
===================================

A screen of the register clock pins at TT on global-route parasitics,
which upsized the tree buffers of pins over 50 ps by odb ``swapMaster``,
found 10 pins, the worst being the core reset synchronizer's first stage::

  u_core_reset.stage_0$_DFF_P_/CLK ^ 85.38:87.84 v 84.04:86.53
  u_hit_list/g_word[2].skid[128]$_DFF_P_/CLK ^ 80.45:85.31 v 79.20:84.15
  u_extender/e8_step[11]$_DFF_P_/CLK ^ 58.78:60.78 v 57.15:59.15

and then ``repair_design`` stopped::

  [ERROR EST-0104] inconsistent parasitics state

A swap by odb leaves the parasitics estimator with invalid nets, and
``estimate_parasitics -global_routing`` afterwards did not clear them (the
second try stopped the same way). In a scratch session on the tree's
database with placement parasitics, ``estimate_parasitics -placement``
after the swap cleared them and ``repair_design`` ran, while the swap
alone and ``replace_cell`` both gave EST-0104. The fourth try (scratch
folder) does the swap, ``estimate_parasitics -placement`` and then
``-global_routing``, and passed ``repair_design``.

The reset synchronizer's pin explained why upsizing is the wrong repair:
the flop sits at the south edge beside its port (152.1, 2.6 um), while its
net's driver, a level-6 tree buffer, is at (88.5, 80.9 um), 141 um away,
and the eight skid registers hang 45 um from their leaf buffer. A larger
driver does not mend a long wire. The tree stage now splits such nets
instead (cts_05.rst), and the screen at global route was left out.

4 Hold Margin of 16 ps
======================

With a hold margin of 16 ps instead of 10, ``repair_timing -hold`` ran 40
minutes and had inserted 3,425 buffers (+0.8% area) at iteration 3,430,
still at about 100 buffers a minute, and was stopped. One endpoint it
cannot mend, ``u_extender/present[19]$_DFFE_PP_/SI`` at -1.045 ps, stays
the worst throughout, and the repair works through the endpoints under the
margin one buffer at a time. On the tree's placement parasitics, 2,020
endpoints are under 10 ps at FF, 3,649 under 12 ps and 10,319 under 16 ps,
of which 6,921 are scan-in (SI) pins (``report_checks -path_delay min
-format end`` in a scratch session).
The margin went back to 10 ps. The miss that it was meant to cover,
scan_in[14] into a used-mask row's SI (-5.2 ps at FF in signoff_03), needs
a margin on the input paths alone.

5 Outcome
=========

The shift hold session stays in the grt stage (commit 9daa6e3), and also
repairs shift hold with the input ports left out since commit 7fa1b90
(cts_05.rst). The clock screen at global route was dropped for the split
in the tree stage (cts_05.rst), and the hold margin is 10 ps again. With
10 ps, the fourth try's hold repair ended at +10.3 ps at SS and +9.7 ps at
FF after its incremental route, and setup at +1.0 ps at SS, the figures of
cts_04.
