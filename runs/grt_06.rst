..
   ----------------------------------------------------------------------------
   grt_06.rst : slew margin at global route, on route_08's tree
   ----------------------------------------------------------------------------

=====================================================================
Run grt_06: Slew Margin of 25 and a Second Slew Pass at Global Route
=====================================================================

1 Why
=====

route_08's layout broke the 320 ps slew limit after its eco stage at 3
pins at SS and 23 at FF (pending row mtr:electrical, review row D18),
while its global-route stage had reported no pin over the limit. The
worst net, ``u_hit_list/_1785_``, is a scan link: the QN of
``u_hit_list/g_word[3].skid[140]`` (SDFHx1, at x 194 um, y 47 um) drives
``u_hit_list/_4224_/A1`` beside it and the SI of
``u_front.u_seeder/g_lane[0].u_lane.key[0]`` at y 153 um, 112 um of
half-perimeter. SDF cells are barred from resizing, so only a buffer
mends such a net.

2 Estimate against Extraction
=============================

Three OpenROAD sessions outside the repository read route_08's build at SS
(2 threads each):

- route_08's 5_grt.odb with the platform's layer RC and
  ``estimate_parasitics -global_routing``: the net ``_1785_`` has 18.9 fF
  of wire and 265.2 ps at the seeder's SI (20.7 fF and 288.5 ps on
  placement estimates). With the repair's 15% margin the target was
  272 ps, so the stage left it.
- route_08's 6_final.odb with its 6_final.spef: 27.6 fF of wire and
  386.7 ps at the same pin, as the eco stage's report gave. The DEF of
  the route has the net on M7 for 105.6 um, M6 for 15.4 um and short
  pieces of M2 to M5.
- The wire capacitance of every signal net with more than 0.5 fF in both
  sessions (45,505 nets) was compared, by the half-perimeter of the
  net's pins in the final database:

  ==============  ======  ======  ======  ======
  half-perimeter  nets    median  p90     p99
  ==============  ======  ======  ======  ======
  under 10 um     34,256  0.72    0.94    1.11
  10 to 30 um      7,151  0.87    1.04    1.22
  30 to 60 um      2,945  0.92    1.15    1.38
  60 to 100 um       892  0.94    1.18    1.37
  100 to 400 um      261  0.89    1.08    1.45
  ==============  ======  ======  ======  ======

  (extracted over estimated wire capacitance). A least-squares fit of
  the extracted wire capacitance to each net's routed length by layer
  (43,240 nets over 2 um, from the route's DEF) gave 0.155 to 0.189 fF/um
  on M2 to M7, within 0.026 fF/um of the platform's values on every
  layer (M7 0.159 against 0.147 fF/um; M7-dominated nets 0.146 fF/um at
  their median). The estimate has no bias by layer to correct; what
  misses is the spread on long nets, whose wire the estimate cannot
  place among its neighbours. ``_1785_`` (1.46) is at the tail.

The estimate at global route of route_08, with the limit set lower by
``set_max_transition`` and scan_en free as in the repair, had 1 pin over
272 ps, 244 over 256 ps, 1,032 over 240 ps and 2,526 over 224 ps (both
scenes). The one pin over 272 ps (``_4030_/B``, 292.3 ps) is left by the
setup and hold repairs that follow the slew pass.

3 Trial
=======

An uncommitted copy of flow/global_route.tcl with the slew margin at 25
(from 15) and a second ``repair_design`` with the same margins after the
hold repair ran on route_08's tree (its 5_cts_shift.odb copied to a
scratch build folder, ``MTR_BUILD``) at 6 threads, beside the release run
release_02. The commit that adds this record puts the same two changes in
the stage. Figures from the
stage's own log:

======================  =================  =================
                        route_08 (grt)     grt_06
======================  =================  =================
slew pass               34 nets, 52        128 nets, 194
                        buffers            buffers, 4 resized
setup repair, SS        -6.8 ps            +1.0 ps
hold buffers            1,877              1,888
second slew pass        none               3 nets, 3 buffers
after incremental       SS setup -6.7 ps,  SS setup +0.9 ps,
route                   hold +13.0 ps SS,  hold +13.1 ps SS,
                        +9.2 ps FF         +9.2 ps FF
overflow                0                  0
wall time, memory       52 min 16 s        46 min 34 s,
                        (8 threads)        5.9 GB (6 threads)
======================  =================  =================

On the trial's database, the same session (both scenes loaded) read no
pin over 240 ps: the seeder's SI on the old ``_1785_`` is now on a buffered
net at 40.2 ps, ``_4224_/A1`` at 94.6 ps and the seeder net's
``_31044_/B``, 325.6 ps at FF on route_08, at 94.8 ps.

4 State
=======

The trial ends at global route: it was not routed, since the release run
held the machine's memory for its own route. Whether the extracted slew
stays under 320 ps is open until a route of this stage; the next layout
built from the commit of this record or a later one carries it.
