..
   ----------------------------------------------------------------------------
   release_01.rst : the release run, make signoff from a clean checkout
   ----------------------------------------------------------------------------

=============================================================
Run release_01: ``make signoff`` from a Clean Checkout
=============================================================

1 Run
=====

A clean clone of commit ``8c4c351`` with ``build`` linked to an empty
folder ran::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

on a new machine of 15 cores and 47 GB, on which nothing had been built
before. A 32 GB swap file was added to the machine before the run (the
route needs it, section 3); it is a setting of the machine, not of the
repository. The run began at 22:26:44 UTC and every stage ran from its
inputs. A clean-clone CI run (``.ci/run``, empty home folder, THREADS=4,
lowest priority) passed beside it in 19 min 36 s.

2 Stages
========

==========  ===========  ================================================
Stage       Wall time    Result
==========  ===========  ================================================
synth       3 min 23 s   180,896 cells (size check, section 5)
floorplan,  40 s         frozen die and core; 16 scan chains, 24,478
pdn, scan                flops on core_clk and fab_clk
place       39 min 48 s  189,423 cells, utilization 53.1%; SS setup WNS
                         -19.2 ps, TNS -44.3 ps (three res_data outputs)
cts         8 min 26 s   3,592 clock buffers; core_clk at SS on placement
                         parasitics: mean 543.8 ps, 473.5 to 627.3 ps
                         (153.8 ps); SRAMs 553.8 to 575.0 ps
grt         45 min 22 s  no overflow; after repair SS setup -9.8 ps (one
                         clock gate enable), hold +13.7 ps at SS and
                         +9.2 ps at FF
route       2 h 10 min   0 violations (iteration 6), router 2 h 3 min 56 s;
                         1,091,164 um of wire, 1,825,677 vias; no antenna
                         violation
eco         9 min 39 s   SS setup -1.5 to +4.8 ps, SS hold -7.4 to +2.5 ps;
                         63 clock swaps, latest register 614.8 ps to
                         under 585 ps; FF hold -2.8 ps left (section 4)
finish,     4 min 21 s   final database, SPEF and GDS
gds
==========  ===========  ================================================

``make gds`` took 4 h 2 min 5 s (22:26:44 to 02:28:49). @SIGNOFF_TIMES@

3 Router Memory
===============

The router's resident size was sampled each minute (section 7). It rose
and fell in a saw-tooth, about four teeth an iteration in iterations 0
and 1: from 6 to 13 GB at the start of a batch of worker regions to 38
to 46.6 GB at its end, then back to 6 to 11 GB when the batch's results
were merged into the design. The router reported a peak of 47,825 MB; at
the top of each tooth the machine put up to 6.6 GB in swap. From
iteration 2 on, the samples stayed under 30 GB. The curve reads as the
router keeping the data of each finished region until its whole batch is
merged: the public source of the router groups the regions of an
iteration into batches by a checkerboard and merges a batch only when
all its regions are done, which fits four teeth an iteration (the source
of the installed build was not read). Its ``detailed_route`` command has
no setting of the batch size, and fewer threads gave the same curve in
route_01's probe. A route under 40 GB is still open.

=====  =========  ==========  ===================  =====================
Iter.  Time       Violations  Largest RSS sampled  Swap in use
=====  =========  ==========  ===================  =====================
0      28 min 26  35,059      46.5 GB              up to 4.9 GB
1      40 min 19  3,802       46.6 GB              up to 6.6 GB
2      21 min 46  2,156       23.4 GB              3.6 GB, left from 1
3      11 min 49  68          12.1 GB              3.6 GB, left from 1
4      4 min 46   15          9.0 GB               3.6 GB, left from 1
5      1 min 8    15          not sampled          3.6 GB, left from 1
6      15 min 36  0           28.8 GB              3.6 GB, left from 1
=====  =========  ==========  ===================  =====================

4 Eco Stage
===========

@ECO@

5 Sign-off
==========

@SIGNOFF@

6 Project Checks and View Checks
================================

@PROJECT@

7 Files
=======

@FILES@
