..
   ----------------------------------------------------------------------------
   eco_c1_02.rst : Release 1.2, ECO c1 with the placement spread again
   ----------------------------------------------------------------------------

==================================================================
Run eco_c1_02: Release 1.2, ECO c1 with the Placement Spread Again
==================================================================

1 Run
=====

This run is eco_c1_01 (eco_c1_01.rst) with the ECO stage's placement
changed: the new cells are left unplaced, and ``global_placement
-incremental -routability_driven -density 0.62`` spreads the released
placement again with them before it is legalized. The released stages up
to placement were again rebuild_01's, which make found unchanged. The run
was::

  /usr/bin/time -v make c1-signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

The ECO stage itself had run just before, with ``make -C build/c1/src
c1-place`` and the same inputs, so make found it unchanged. The run was
stopped once the views were written, the views were committed
(``0617e21``), and the sign-off command, the project's checks and the view
checks then ran in the copy with the commands of ``signoff-layout``
(section 4).

2 ECO Stage
===========

The plan was eco_c1_01's (the same edits file, byte for byte): 96 renamed,
812 new and 64 changed registers, 5,051 copied cells and 150 dead cells
removed. The incremental placement placed the 5,863 new cells, then ran
453 Nesterov iterations over all 188,541 movable cells, and ended at a
weighted routing congestion of 1.0419 by its own estimate. The legalized
wire length fell from 951,914 um (eco_c1_01) to 880,316 um. After
``repair_design`` the worst SS setup slack was -95.0 ps, and after
``repair_timing`` -16.1 ps (TNS -37.4 ps), against the released place
stage's -19.1 ps (TNS -48.6 ps). The stage took 6 minutes. The sign-off's
equiv check passed on its database against the copy's synthesized netlist
(6 of 6 items, 74 s), and a standalone global route of it ended without
overflow after 7 extra iterations (1,373,033 um, against 1,321,981 um for
Release 1.1's placement).

3 Stages
========

Each stage ran from its inputs, with the results listed below.

=============  ============  ================================================
Stage          Wall time     Result
=============  ============  ================================================
ECO            6 min 13 s    188,541 movable cells, SS setup -16.1 ps, TNS
                             -37.4 ps after repair
cts            15 min 38 s   SS setup -17.9 ps, TNS -29.3 ps, FF hold +5.0
                             ps (rebuild_01: -1.2 ps, +4.9 ps)
grt            1 h 21 min    overflow 385, 69 and 1 after iterations 2 to 4,
               38 s          then none; after global route SS setup -94.9 ps
                             (TNS -3,187.5 ps), after repair +0.9 ps; hold
                             +19.8 ps at SS, +10.0 ps at FF after repair and
                             -0.6 ps at FF after the incremental route
route          1 h 0 min     violations 31,934, 3,267, 1,750, 36, 5, 5, then
               22 s          0 after iteration 6 (rebuild_01: 32,699, 3,431,
                             1,911, 68, 6, 6, 0); router peak 47,791 MB
eco            16 min 8 s    SS: setup -14.1 ps and hold -14.7 ps at the
                             start, +3.6 ps and +13.2 ps at the end; FF hold
                             -11.2 ps at the start, -3.6 ps after its swaps;
                             TT hold -0.2 ps in the stage's report
finish, gds    5 min 30 s    the finish stage's extracted slack: SS setup
                             +3.6 ps, hold +7.6 ps at SS and -13.5 ps at FF
views          14 min
=============  ============  ================================================

The flow stages from the ECO's placement to the GDS took 2 h 59 min 16 s
(07:44:38 to 10:43:54).

The FF hold miss is one path, from ``scan_in[13]`` through its port buffer
to the scan input of the head of chain 13,
``u_extender/u_used_mask/g_row[18].row[18]``. A session at FF on the
finish stage's database and SPEF, with the functional SDC, gave::

  input external delay, from u_hit_list/g_word[1].word[170] CLK    188.9
  scan_in[13] (in)                                    17.0   205.9
  input13464/Y (BUFx4_ASAP7_75t_L)                    22.7   228.6
  clkbuf_branch_270/Y (BUFx24_ASAP7_75t_SL, 98.4 fF)  31.5   198.2
  ...g_row[18].row[18]$_SDFF_PP0_/CLK                        224.7
  library hold time                                    4.8   237.6
  slack (VIOLATED)                                            -8.9

The flop's clock arrives 35.8 ps after the register that the port delays
count from, and the data path is the port buffer alone. The eco stage's
swaps can only speed the capture clock: with every trunk buffer of that
path in SLVT it reached -3.6 ps, and its SS check undid two of them for
SS setup. A hold buffer on that net needs a route on the routed database,
which this machine could not finish for the buffer ECO (eco_03).

4 Sign-off
==========

The run was stopped when the sign-off command started, and the views that
it had written were committed to eco/c1/views (``0617e21``); the LEF equals
Release 1.1's, and the Liberty models differ in 767 entries at SS. The
copy was made again from that commit, and the commands of
``signoff-layout`` after the views ran in it from 10:58: ``signoff run
signoff/mtr_c1.toml -j 12 --record`` beside ``make -k project-checks
THREADS=2 CLOCK_PARASITICS=build/flow/6_final.spef``, then the view
checks. The command's results, as far as they had come when this record
was written (12:00), are listed below.

============  ======  =========================================================
Check         State   Figure
============  ======  =========================================================
rebuilt       PASS    3 of 3 (views of this run)
size,         PASS
structure
design,       PASS    bench 16 of 16 runs on the patched RTL
bench
equiv, rtl    PASS    against the copy's synthesized netlist and its RTL
coverage,     PASS    mutants: survivors 5 and 98, as in Release 1.1
mutants
frozen        PASS    4 of 4: ports, pins, pin order and outline of the
                      released placement
lvs, grid,    PASS    IR drop 1.80% on VSS (12.6 mV), 0.85% on VDD
ir, drc
crossings,    PASS
gatesim
parasitics,   PASS
corners,
placement,
macros, sdc,
exceptions,
constrained,
power
slack         OPEN    hold -8.9 ps at FF and -0.2 ps at TT in both modes, one
                      path (section 3); setup +3.6 ps at SS
electrical    FAIL    capacitance: u_extender/_4332_/Y 23.33 to 23.45 fF
                      against 23.04 fF at every corner
clocks        FAIL    clock slew at TT 65.4 ps at 7 of 25,290 clock pins,
                      worst u_fitter.u_sums/g_slot[4].sums[154] CLK
routing,      not     still running; the router's own count was 0 and the
goals, record ended   DRC check passed
============  ======  =========================================================

The capacitance miss is a side effect of the eco stage's slew pass: it
swapped ``u_extender/_4332_`` from AOI21x1 LVT to its SLVT twin for the
slew of net4895 (322.1 ps to 281.0 ps against 320 ps) without reading the
twin's lower capacitance limit. The clock slew miss lies on leaf nets of
the fitter's sums, which the spread placement moved, and Release 1.1's
worst clock slew was 43.4 ps. Both misses now have rows in
signoff/pending beside the hold row.

The project's checks all passed on this layout:

=======================  ========================================================
Check                    Result
=======================  ========================================================
four-state               PASS, 400 samples, no unknown control output
scan shift               PASS, 16 chains, 25,290 flops (1,625 to 1,844 a chain)
SLVT share               PASS, 22.6% (44,807 of 198,690 logic cells)
utilization              PASS, start 53.37% (Release 1.1's floorplan), final
                         57.12%, die 309.42 x 206.28 um
clock skew and insertion PASS, core_clk 81.2 ps and 374.4 ps at SS, fab_clk
                         6.5 ps
=======================  ========================================================

5 What Is Open
==============

- Release 1.2 is not signed off: the hold path, the capacitance pin and
  the clock slew above stand in signoff/pending. The hold path needs a
  hold buffer by a scripted ECO on the routed database, whose route must
  fit this machine's memory (eco_03).
- The routing, goals and record checks of this run, the view checks and
  the sign-off record (``--record``) had not ended when this record was
  committed, so eco/c1/signoff.csv still holds Release 1.1's record.
- The layout has not been built twice, and the ECO stage's mirroring step
  does not repeat exactly (eco_c1_01, section 2).
- The base stages came from rebuild_01's clean build, copied in; no run
  has yet built Release 1.2 from an empty build folder.
