..
   ----------------------------------------------------------------------------
   cts_07.rst : every early register of core_clk on a buffer of its own
   ----------------------------------------------------------------------------

====================================================================
Run cts_07: Early Registers of core_clk Delayed below their Leaves
====================================================================

1 Why
=====

The project's clock check fails on the register skew of core_clk: 129.4
ps at SS against 89 ps on route_08 (pending row clock_skew). A session
outside the repository read each register's SS arrival on route_08's
final database with its SPEF (2 threads) and walked each clock pin's
path up to the root:

======  =========  ================  ===========
Levels  Registers  Arrival (ps)      Mean (ps)
======  =========  ================  ===========
12            770  451.2 to 469.0    459.2
13          1,325  451.0 to 535.5    480.3
14          7,085  479.6 to 541.1    509.2
15          3,329  493.5 to 534.8    510.4
16          9,395  498.0 to 566.4    532.4
17          2,456  522.8 to 580.4    555.0
18             24  575.8 to 576.7    576.4
======  =========  ================  ===========

20,426 of the 24,384 registers lie behind a clock gate. The best 89 ps
window (485.5 to 574.5 ps) holds 22,224 registers; 1,736 are earlier, on
190 leaf nets (1,028 in the extender, 400 in the hit list, 308 in the
fitter), and 424 later, on 45 leaf nets, all in the fitter (400) and the
front end (24). The early side is the larger part of the miss: the
shallow branches arrive up to 34 ps before the window.

2 Trial
=======

flow/early_registers_trial.tcl runs the rounds of flow/port_registers.tcl
(group ``all``, added in the commit of this record; the tree stage's own
call keeps group ``port`` and its results) on route_08's tree stage
output (5_cts.odb), with every register of core_clk more than 25 ps
before the mean at SS moved onto a BUFx2 of its own below its leaf net,
up to three rounds, on placement parasitics::

  MTR_TREE_ODB=<route_08 build>/5_cts.odb MTR_BUILD=<scratch folder> \
  MTR_EARLY_PS=25 openroad -exit -no_init -threads 4 flow/early_registers_trial.tcl

=================  =====================  =====================
At SS, placement   route_08's 5_cts.odb   after three rounds
=================  =====================  =====================
mean               510.5 ps               516.5 ps
registers          442.4 to 588.7 ps      484.4 to 588.7 ps
spread             146.2 ps               104.3 ps
over 25 ps early   2,855                  371
buffers            \-                     658 (347, 207, 104)
setup SS / FF      -46.0 / +51.8 ps       -19.9 / +61.4 ps
hold SS / FF       -13.2 / -0.7 ps        -14.7 / -11.6 ps
hold TNS SS / FF   -16.5 / -4.4 ps        -149.1 / -542.3 ps
=================  =====================  =====================

The mean moves up as early registers join it, so each round reaches
fewer of them. The late side is untouched (588.7 ps); on route_08 the eco
stage's clock-cell swaps took the latest to 580.4 ps. Setup at SS gains
26 ps, since many of the worst paths end at early registers; hold loses,
which the tree stage's hold repair after this step would have to mend.

3 State
=======

A trial on one database on placement parasitics; not part of the flow
and not routed. cts_06's clock groups met 48.5 ps on placement estimates
and lost their balance at global route, so this step has to be judged at
global route before it goes into the tree stage. With a spread of 104.3
ps before the eco stage's swaps of the late side, the step alone does not
reach 89 ps: the late registers of the fitter's gated slots need their
own change.
