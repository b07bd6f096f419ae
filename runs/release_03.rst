..
   ----------------------------------------------------------------------------
   release_03.rst : first release run toward Release 1.1, stopped at global route
   ----------------------------------------------------------------------------

=======================================================================
Run release_03: Release 1.1 Attempt at e0ede5e, Stopped at Global Route
=======================================================================

1 Run
=====

A clean clone of commit ``e0ede5e``, with ``build`` linked to an empty
folder, ran::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

on this machine (15 cores, 47 GB, 31 GB of swap) from 04:07:12 UTC.
Beside it ran the CI from a clean clone of the same commit (``.ci/run``,
empty home folder, lowest priority), which passed in 13 min 52 s.

2 Stages
========

==========  ===========  ================================================
Stage       Wall time    Result
==========  ===========  ================================================
synth       2 min 21 s   as release_02 (the RTL is unchanged)
floorplan,  25 s         frozen die and core; 16 scan chains
pdn, scan
place       34 min 7 s   189,410 cells, utilization 53.1%; SS setup WNS
                         -19.1 ps, TNS -48.6 ps (three res_data outputs)
cts         12 min 9 s   the tree of equal depth (flow/cts_tree.tcl): 317
                         gates, 1,566 clones, 584 clock buffers; registers
                         347.3 to 401.5 ps (spread 54.2 ps) at SS on
                         placement parasitics; 0 of 30 scan ends moved;
                         SS setup -1.2 ps, hold +10.1 / +4.9 ps
grt         stopped      no overflow; hold repair found 3,716 endpoints
            after 65 min under its 10 ps margin (against 2,866 buffers in
                         all at grt_07) and ended at +17.1 / +10.0 ps;
                         then the input-port hold step, and the next
                         repair_design stopped with signal 11
==========  ===========  ================================================

The global-route stage's log ends::

  0# ... in /usr/local/bin/openroad.bin
  2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
  3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
  ...
  8# est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
  9# rsz::RepairDesign::repairNet(...)
  make: *** [Makefile:81: grt] Error 1

``/usr/bin/time`` gave 1 h 54 min 18 s, exit status 2, and a largest
resident size of 5.8 GB.

3 Cause
=======

At ``e0ede5e`` flow/port_hold.tcl ran after the global route and its
hold repair, and created its buffers and nets in the database directly,
outside an incremental global-route session. The router had no record of
those nets, and the second slew pass's ``repair_design``, asking for their
wire parasitics, made the router update its dirty nets and stop in
``addDirtyNet``. The step's trial (hold_01) had run on the tree-stage
database with placement parasitics and no global route, so it did not
meet this.

The step also estimated placement parasitics in the middle of the stage,
so its report read setup -31.4 ps at SS against -10.3 ps on the
global-route estimate just before it; that figure compares two estimates
and does not measure the buffers.

4 Fix and What Followed
=======================

Commit ``eabad20`` runs the step at the start of the global-route stage,
on placement parasitics and before the global route, and legalizes its
buffers there. Run on this run's own tree-stage database, it found 97
register pins under 25 ps from an input port and added 213 buffers; every
pin reached 25 ps, the largest move in legalization was 1.4 um, and the
worst setup slack at SS (-4.2 ps on placement parasitics) did not change.

Release 1.1 was not made in this session: a second ``make signoff`` from
a clean checkout takes five to six hours. The build folder of this run,
whose stages up to the tree have the same inputs at ``eabad20`` as at
``e0ede5e``, was carried on from the global-route stage as run route_11
(runs/route_11.rst).
