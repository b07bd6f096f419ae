..
   ----------------------------------------------------------------------------
   release_04.rst : Release 1.1, make signoff from a clean checkout
   ----------------------------------------------------------------------------

============================================================
Run release_04: Release 1.1 from a Clean Checkout of a6545d4
============================================================

1 Run
=====

A clean clone of commit ``a6545d4``, with ``build`` linked to an empty
folder, ran::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

on this machine (15 cores, 47 GB, with a 31 GB swap file) from 10:04:13
UTC. Every stage ran from its inputs. Beside it ran the two router memory
trials of mem_02 (7 threads each, 10:06 to 10:40 and 10:44 to 12:06, in
its place, tree and global-route stages), and a short session of one
thread that compared two databases (section 6).

2 Stages
========

==========  ===========  ================================================
Stage       Wall time    Result
==========  ===========  ================================================
synth       2 min 35 s   as release_02 and release_03 (the RTL is
                         unchanged)
floorplan,  29 s         frozen die and core; 16 scan chains
pdn, scan
place       36 min 20 s  189,410 cells, utilization 53.1%; SS setup WNS
                         -19.1 ps, TNS -48.6 ps (three res_data outputs),
                         as release_03
cts         13 min 41 s  the tree of equal depth: registers 347.3 to
                         401.5 ps (spread 54.2 ps) at SS on placement
                         parasitics, as release_03
grt         1 h 12 min   no overflow; 97 register pins under 25 ps of
            56 s         hold from an input port took 213 buffers; 3,498
                         hold endpoints, 3,697 hold buffers; after the
                         incremental route setup 0.0 ps at SS, hold
                         +16.9 ps at SS and +9.0 ps at FF; its log equals
                         route_11's line for line
route       55 min 14 s  0 violations after iteration 6 (32,544, 3,429,
                         2,097, 57, 3, 3, 0), router 48 min 55 s, peak
                         47,816.80 MB; 1,067,047 um of wire, 1,793,710
                         vias
eco         10 min 28 s  SS setup +7.5 ps, hold +17.0 ps at SS and +1.9 ps
                         at FF (the stage's own reports)
finish,     4 min 10 s   final database, SPEF and GDS
gds
==========  ===========  ================================================

``make gds`` took 3 h 15 min 53 s (10:04:13 to 13:20:06); the global-route
stage ran 11 minutes longer than route_11's while the mem_02 trials took
7 of the 15 cores.

3 Router Memory
===============

The router ran with the stock 7-gcell workers, jemalloc and the memory
check before pin access, which passed with the swap file. A shell loop
outside the repository read the router's resident size and the machine's
swap from ``/proc`` each minute (56 samples): the largest samples were
46.2 to 46.3 GB at the ends of worker batches in iterations 0 and 1, and
swap in use reached 10.7 GB. The router reported a peak of 47,816.80 MB.
A route under 40 GB without swap is still open (mem_01, mem_02).

4 Sign-off
==========

``make views`` wrote the hand-off views (VIEWS PASS, 8 views), and
``signoff run signoff/mtr.toml -j 12 --record`` ran from about 13:29
beside the project's checks, with its routing check last at 2,613 s::

  SIGNOFF FAIL mtr (not signed off): 27 passed; failed: rebuilt; not
  applicable: lock, frozen, antenna, levels, faults, record

- rebuilt (1 of 3): the LEF equals the committed one; the Liberty models
  differ from the committed ones, which were route_11's, in 3 entries at
  FF (pin capacitances of ``ahb_hrdata[24]``, ``ahb_hrdata[21]`` and
  ``scan_out[2]``, 0.2088 against 0.1901 pF the largest) and 7 at SS (the
  setup constraints of ``hit_sop`` and ``hit_valid``, 20.30 against
  20.87 ps the first, and the same pin capacitances). The release layout
  is not route_11's (section 6).
- slack (36 of 36): setup function SS/TT/FF +7.5/+72.7/+111.4 ps, shift
  +435.5/+566.7/+636.4 ps; hold SS/TT/FF +17.0/+9.7/+1.9 ps in both
  modes.
- clocks (16 of 16): port skew of core_clk 36.1 ps against 44.45 ps;
  clock skew 60.5 ps; clock slew 43.4 ps at TT.
- electrical (13 of 13): no slew, load or fanout over its limit at SS,
  TT or FF in either mode.
- Passed besides: drc (0 markers), lvs, routing (0 violations), ir (1.77%,
  12.4 mV), power (68.16 mW at TT, 15.16 mW of it the clock network),
  grid, parasitics, corners, macros, placement (193,790 placed cells,
  55.9%), size, structure, design, bench (1,026-cycle event interval,
  2.53% stall), coverage, mutants, equiv, rtl, gatesim, crossings,
  exceptions, constrained, sdc and goals.
- record: ``--record`` wrote 17 figures to runs/signoff.csv (setup
  +7.5 ps, hold +1.9 ps, 68.16 mW, 103,170 timed endpoints, 1,067,048 um
  of wire).

5 Project Checks and View Checks
================================

``make -k project-checks`` ran beside the sign-off, as part of ``make
signoff``:

- four-state reset check: FOURSTATE PASS, 400 samples.
- scan shift: SCAN SHIFT PASS, 16 chains, 24,478 flops; its self-test
  failed as it must.
- SLVT share: 23.0% (44,494 of 193,790 logic cells), pass.
- utilization: 53.37% at the start, 55.9% final, die 309.42 x 206.28 um,
  pass.
- clock check: CLOCK SKEW PASS, core_clk register skew 72.9 ps and
  insertion 379.6 ps at SS (89 and 600 ps), fab_clk 5.9 ps::

    clock     corner registers     min    mean     max    skew srams     min     max sram skew  ps
    core_clk  SS         24384   306.7   349.3   379.6    72.9     6   328.1   362.9      56.2
    core_clk  TT         24384   234.6   269.6   294.6    60.0     6   248.8   280.6      46.0
    core_clk  FF         24384   193.2   224.7   249.5    56.3     6   203.7   233.9      45.8
    fab_clk   SS            94   109.0   112.1   114.9     5.9

- view checks: VIEWS CHECK PASS (LEF; netlist and SPEF, 193,796
  instances; Liberty at SS and FF with 568 arcs each within tolerance of
  flat timing; SDC views of both modes at SS and FF, 352 and 296 port
  slacks within 0.05 ps of the block's own SDC), and each check's
  self-test refused its planted fault (an SDC port delay 10 ps later, a
  SPEF without one net, a netlist with an unknown master, an altered
  arc).

The whole ``make signoff`` took 4 h 32 min 35 s (``/usr/bin/time``:
largest resident size 48,964,404 kB, the router's; exit status 2, its last
line ``failed: signoff run``, for the rebuilt check).

6 Against route_11
==================

route_11 ran the same flow scripts (commit ``eabad20``, whose flow equals
``a6545d4``'s) from the same global-route stage inputs. Every database up
to the tree stage's (``2_floorplan.odb`` to ``5_cts_shift.odb``) is byte
for byte equal to route_11's, and the global-route stage's log equals
route_11's line for line but the times and memory figures. Its database,
``5_grt.odb``, differs. A session of one thread listed both databases'
instances (name, master, location, orientation) and nets with their pins:
they are equal. It then listed each net's global-route guides: 195,041
nets, of which two differ, ``u_front.u_seeder/_02639_`` (14 guides in
route_11, 16 here, on M2 near x = 150 um, y = 104 um) and
``u_front.u_seeder/net19764``. From there the detailed route differs
(violations after iteration 0: 32,544 against 32,699; after iteration 2:
2,097 against 1,911), and so do the final figures: setup at SS +7.5
against +7.7 ps, hold at FF +1.9 against +1.5 ps, clock check 72.9 and
379.6 ps against 72.5 and 379.3 ps, 1,067,048 against 1,067,055 um of
wire.

The cause was not found. The global router is known to give different
guides from equal inputs in some conditions (OpenROAD issue "Global route
non-determinism in sky130hd/microwatt", which names pointer-keyed set
order and thread scheduling as the classes of cause). Release 1.0's run
release_02 repeated route_08 exactly at the same thread counts; this flow
adds the input-port hold step and a second slew pass to the stage.
Re-running the stage twice on one database, at 8 threads and at one,
would show whether it repeats at all and whether threads matter; that
has not been run.

The mem_02 trial of the rail vias, which routed route_11's global-route
database again at 7 threads, found route_11's violations after each of
iterations 0 to 2, so the detailed router itself repeated there.

7 Sign-off at 03f9d8d
=====================

Commit ``03f9d8d`` replaced the committed Liberty models with this run's
(``build/flow/views/mtr_ss.lib`` and ``mtr_ff.lib``; the LEF was equal)
and runs/signoff.csv with the one that ``--record`` wrote. A clean clone
of that commit, with ``build`` linked to this run's build folder, ran the
whole sign-off on this run's layout, with an output folder of its own::

  signoff run signoff/mtr.toml -j 8 --out <folder>/mtr

from 14:19 to 15:10 (50 min 36 s; beside it, the view checks of this run
and a clean-clone CI run at the lowest priority). It ended::

  SIGNOFF PASS mtr: 29 passed; not applicable: lock, frozen, antenna,
  levels, faults

rebuilt passed (3 of 3) and record passed (19 of 19), and every other
figure of its report equals this run's report but the RTL simulation's
time (9.6 against 11.4 s). No flow stage, view or project check was run
again: the layout, the views and the project checks are this run's.

8 Files
=======

runs/signoff.csv (written by ``--record``) and the Liberty models
(``make views``) are this run's, committed at ``03f9d8d``; the LEF equals
the committed one. The layout picture doc/images/mtr_route.png was drawn
from this run's GDS by flow/route_picture.py, with the command of ``make
picture`` run in this run's checkout after the GDS stage. The router's
memory samples and the database comparison of section 6 were taken
outside the repository; sections 3 and 6 give them. The README's power
table by unit comes from ``make power-corners
POWER_REFERENCE=build/signoff/mtr/power/instances.tsv`` in this run's
checkout after its sign-off (7 min 29 s; TT instance table 52.13 mW
against the sign-off's 52.16 mW).
