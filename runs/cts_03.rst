..
   ----------------------------------------------------------------------------
   cts_03.rst : placement, tree and global route of the frozen flow
   ----------------------------------------------------------------------------

================================================================
Runs place_06 and cts_03: Placement to Global Route, Clock Trial
================================================================

1 Runs
======

``make route THREADS=8`` was started from an empty build folder at commit
a690f89, whose flow differs from that of cts_02 in two ways: the register
arrays of three modules are mapped before synthesis's memory pass
(rtl_01), and the power grid reaches M8 through M7 straps (drc_01). The
stages up to global route are place_06 (synthesis to placement) and cts_03
(tree, repair, global route and its repair). The figures below are the
stages' own records (``build/flow/runs.txt``), at SS with the functional
SDC and 5% derate; hold is at FF.

2 Figures
=========

============================  =========================  =======================
Figure                        cts_02 (earlier flow)      place_06 / cts_03
============================  =========================  =======================
Scan flops                    24,307                     24,304
Placed cells                  182,457                    189,120
Placed WNS (ideal clocks)     -2.1 ps                    -55.4 ps (res_data[10])
Cells after the tree          n/a                        202,410 (3,468 clock
                                                         buffers)
Setup after tree repair       n/a                        -67.8 ps, TNS -227.3 ps
Overflow at global route      0                          0
Setup at global route         +0.2 ps                    +3.2 ps
Hold at global route, SS      +8.8 ps                    +12.5 ps
Hold at global route, FF      +4.5 ps                    +5.0 ps
Setup at global route, FF     n/a                        +107.0 ps
M2 capacity in use            43%                        51.65%
M7 capacity in use            under 1%                   1.24%
Global-route wire             n/a                        1,406,090 um
============================  =========================  =======================

The placed misses are all on res_data outputs, timed against ideal clocks;
the tree's repair and the global route's repair met them. The global
router's first rip-up pass found its hot spots at x 180 to 220 um, y 80 to
140 um (up to 372 horizontal overflow in one tile), and ended with none.

3 Clock Trial
=============

The register spread of core_clk sets the clock skew check, which fails
(signoff/pending). The tree of ``flow/cts.tcl`` was built again three times
on the place_06 database, up to its report after the tree and without
repair, each with 2 threads, in scratch folders, with the options below
added to ``clock_tree_synthesis``. Arrivals are at SS (late) with placement
parasitics.

===================================  ==========  ======  ======  ========  ===========
Options added                        Tree cells  Mean    Max     Spread    Macro mean
===================================  ==========  ======  ======  ========  ===========
none (as the flow)                   5,460       551.2   617.3   157.7     578.1
``-balance_levels``                  5,460       551.2   617.3   157.7     578.1
the same, clusters 15 sinks, 30 um   4,025       533.2   595.0   163.7     553.8
===================================  ==========  ======  ======  ========  ===========

Times are in ps. The third row adds ``-sink_clustering_size 15
-sink_clustering_max_diameter 30`` to ``-balance_levels``. Tree cells count
the instances named clkbuf and clkload.

``-balance_levels`` gave the same tree to the last picosecond, so the
builder does not treat the 317 clock gates as levels to balance. Smaller
clusters cut 1,435 cells and 18 ps of insertion, which would bring the
latest register under 600 ps, but widen the spread by 6 ps. Neither
answers the spread, which comes from the gated branches arriving after
the free ones (setup skew 388 ps from the core reset synchronizer to the
extender's run gate after the tree). The flow keeps its settings; a tree
that meets 89 ps needs the gated branches balanced by hand
(``insert_buffer -load_pins`` on the free leaves, or the gates' inputs
taken from earlier in the tree), which has not been tried.
