..
   ----------------------------------------------------------------------------
   eco_c1_03.rst : Release 1.2, ECO c1 with edits on the global route
   ----------------------------------------------------------------------------

=====================================================================
Run eco_c1_03: Release 1.2, ECO c1 with Edits on the Global Route
=====================================================================

1 Run
=====

This run is eco_c1_02 (eco_c1_02.rst) with one stage more: the copy's
grt stage is now ``c1-grt`` (eco/eco.mk), which keeps the frozen grt
stage's database as ``5_grt_frozen.odb`` and then runs eco/c1/fix.tcl on
it, at commit ``4a24022``. The released stages up to placement were again
rebuild_01's, and the copy's synthesis, ECO placement, tree and frozen
global route were eco_c1_02's, which make found unchanged (the frozen grt
stage's hash was kept as ``grt_frozen.hash`` by hand before this first
run of ``c1-grt``; later runs keep it themselves). The run was::

  /usr/bin/time -v make c1-signoff SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

with the default THREADS=8 and ROUTE_THREADS=14, from 13:06.

2 Why the Edits Are Made on the Global Route
============================================

eco_c1_02 missed three sign-off items (eco_c1_02.rst, section 4). Sessions
at one corner each on its final database and sign-off SPEF, with the
functional SDC, showed that none of them can be mended by a swap between
the LVT and SLVT twins, the only flavors whose layouts the block carries:

- Hold from ``scan_in[13]``: the port buffer ``input13464`` (BUFx4, LVT)
  sits at (274, 3) um, 1 um from the SI pin that it drives (0.16 fF of
  wire). No slower twin is in the layout (the RVT cells have no LEF in
  this flow, and a swap to one stopped the session in
  ``dbInst::swapMaster``), and the capture clock's gate and branch buffer
  are already SLVT. A delay cell is needed.
- Capacitance: ``u_extender/_4332_`` (AOI21x1) drives net4895, 102.5 um
  from (85, 116) to a single BUFx5 at (85, 14), with 22.7 fF of wire. Its
  LVT twin met the capacitance limit but gave 322.1 ps of slew at the
  load (limit 320 ps) at SS; its SLVT twin gave 23.45 fF against 23.04 fF.
  A repeater is needed.
- Clock slew: the gate ``u_fitter.u_sums/g_slot[4].u_gate_slot.u_icg_clone_1``
  (ICGx8DC, LVT) drives 22 registers with 20.9 fF. At TT its output slew
  was 25.4 ps, and the farthest clock pins saw 65.4 ps: their resistance
  from the gate's output over the routed wire is 1.9 to 2.1 kOhm in the
  sign-off's TT SPEF (20.5 ps of wire delay). With the gate swapped to
  SLVT the worst pin read 63.7 ps. The leaf needs less wire.

Each fix needs new cells and wires, and a detailed route of a few nets on
the routed database does not fit this machine (eco_03). The edits are
therefore made on the global-routed database, and the frozen route, eco,
finish and gds stages run again from it, as an ECO stage of its own.

3 Edits
=======

eco/c1/fix.tcl read ``5_grt_frozen.odb`` with the slow and fast scenes and
the frozen grt stage's routing layers and adjustments, started an
incremental global route, and made these edits (its record,
``reports/5_grt_c1.txt``):

- the gate's 22 registers sorted by height, the lower 11 moved to a twin
  gate ``..._u_icg_clone_1_c1`` on the same clock, enable and test enable,
  at (156.2, 185.8) um, the centre of those registers;
- a BUFx4 (``c1_cap_buffer``) at the midpoint (84.9, 64.9) um of net4895;
- BUFx2 buffers ahead of the SI pin of
  ``u_extender/u_used_mask/g_row[18].row[18]`` until its hold slack at FF
  reached 30 ps on global-route parasitics (the new nets without wire):
  two buffers, from +11.2 ps to +31.1 ps. eco_c1_02 read +11.2 ps here and
  -8.9 ps at sign-off, a loss of 20.1 ps.

The detailed placement moved cells by 5.6 um in all (at most 0.7 um). After
the incremental global route, the pin read +31.8 ps at FF, and the design's
worst slacks on global-route parasitics were those of the frozen stage:
setup +0.9 ps at SS and +117.8 ps at FF, hold +19.8 ps at SS and -0.6 ps at
FF (the frozen grt stage's own last figure, on another path). The stage,
with make's check of the frozen grt stage, ended at 13:09:46, under
three minutes after the run began.

4 Stages
========

The stages ran from the edited database, with the results listed below
(times from the stages' logs and outputs).

=============  ============  ================================================
Stage          Wall time     Result
=============  ============  ================================================
c1-grt         under 3 min   the edits of section 3; the frozen grt stage
                             unchanged
route          1 h 4 min     violations 31,548, 3,301, 1,783, 42, 7, 7, then
               24 s          0 after iteration 6 (eco_c1_02: 31,934, 3,267,
                             1,750, 36, 5, 5, 0); router peak 47,834 MB
eco            14 min 13 s   SS: setup -10.6 ps at the start, +5.0 ps after
                             one setup round (6 swaps kept by the SS check),
                             hold +8.3 ps; FF hold -0.7 ps at the start,
                             +1.8 ps after one round; reports: hold +1.0 ps
                             (func, FF), +5.4 ps (func, TT), +1.9 ps (shift,
                             FF), +8.6 ps (shift, TT), +16.3 ps (shift, SS);
                             shift setup +511.7 ps at SS
finish, gds    5 min 12 s    the finish stage's extracted slack: SS setup
                             +5.0 ps, hold +8.9 ps at SS and +1.8 ps at FF
=============  ============  ================================================

The flow stages from the frozen global route to the GDS took 1 h 26 min
42 s (13:06:53 to 14:33:35). In the eco stage's FF session the SI pin of
the head of chain 13 started at -0.1 ps, so the stage's extraction lost
about 32 ps against the 31.8 ps that the global-route parasitics gave, and
its hold swaps then mended it.

The views were first written by ``signoff-layout`` itself. A watcher
script was to stop that make once the sign-off command started, so that
the new views could be committed first (as in eco_c1_02); it matched the
sign-off command of a CI run on a clean clone that was running beside it,
and stopped both the views (at 14:41, in the SDC step) and that CI run.
The views were then written again from 14:49:54 with ``make -C
build/c1/src -o place -o grt views``, and the CI run was started again
on a new clean clone of ``4a24022``; it passed in 20 min 32 s.

5 Sign-off
==========

The new views were copied to eco/c1/views (``make c1-update``), the copy
was made again (``make c1-src``) with the pending list emptied, and the
commands of ``signoff-layout`` after the views ran in the copy from
14:59:42: ``signoff run signoff/mtr_c1.toml -j 12 --record`` beside the
project's checks. The sign-off command was stopped at 15:37, once the
clocks check had ended, because the parasitics check had already failed
(below); its routing, goals and record checks had not ended. Its results
up to then:

============  ======  =========================================================
Check         State   Figure
============  ======  =========================================================
rebuilt       PASS    3 of 3 (views of this run)
size,         PASS
structure,
placement,
design,
bench, equiv,
coverage,
mutants,
grid, frozen,
lvs, rtl,
macros,
crossings,
gatesim, drc,
electrical,
corners,
exceptions,
constrained,
sdc
slack         PASS    36 of 36; setup +5.0 ps at SS; hold +7.6 ps at SS,
                      +5.4 ps at TT and +1.0 ps at FF (the head of chain 13,
                      through its three cells: port buffer and two BUFx2)
clocks        PASS    16 of 16, clock slew included
parasitics    FAIL    4 of 198,360 loaded nets with no or partial parasitics
                      at each corner: the four nets of the twin gate
power, ir     ERROR   the SPEF names the twin's pins as an instance that the
                      layout does not hold
============  ======  =========================================================

The twin gate was created with the name
``u_fitter.u_sums/g_slot[4].u_gate_slot.u_icg_clone_1_c1``, with its
brackets unescaped, while the database holds the names of registers and
the gates derived from them with escaped brackets
(``g_slot\[4\]``). The netlist and the sign-off's extraction then named a
bus bit, and the four nets on the twin's pins lost their parasitics, so the
slack, electrical and clocks figures above leave out the wire of those
nets. Commit ``4b260a6`` names the twin from the gate's database name.

The project's checks ran beside it. Four-state, scan shift (16 chains,
25,290 flops, the lengths of eco_c1_02), SLVT share (22.5%, 44,801 of
198,694 cells) and utilization (53.37% at the start, 57.1% final) passed.
The clock check failed: flow/report_clocks.tcl stopped on an unparsed line
of the parasitic annotation report, the twin's CLK pin, for the same
reason.

6 What Is Open
==============

- The hold slack at FF of the head of chain 13 fell from +31.8 ps on
  global-route parasitics to +1.0 ps at sign-off, because the routed
  capture clock came later again. Commit ``6f90039`` raises the stage's
  target from 30 to 40 ps, which gives a third buffer.
- Both changes need the route and the later stages again: run eco_c1_04.
