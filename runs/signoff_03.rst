..
   ----------------------------------------------------------------------------
   signoff_03.rst : timing and electrical sign-off of the clean route
   ----------------------------------------------------------------------------

===============================================================
Run signoff_03: Timing, Clocks and Electrical on route_04
===============================================================

1 Run
=====

route_04's database was finished and streamed by hand in a scratch
folder, with the finish stage's script (``openroad -threads 4
flow/finish.tcl``, reading the route stage's database) and the gds
stage's two commands, because the ``make gds`` of route_04 had stopped in
the eco stage (eco_01.rst). The finish stage's own extracted timing was
setup +29.9 ps at SS and hold -0.1 ps at SS and -0.6 ps at FF in
function. On that database and GDS the command ran only its timing and
electrical checks::

  signoff run signoff/mtr.toml --only slack,clocks,electrical -j 2
      -D database=<scratch>/6_final.odb -D layout=<scratch>/6_final.gds

The other checks were not run on this layout in this session, since the
whole run takes about two hours (signoff_02.rst), of which the routing
check's passes over the die take an hour and a half. The project's own
checks ran with ``make -k project-checks`` on the same final database,
netlist and SPEF.

2 Results
=========

The checks that ran are given below with their figures.

===========  ======  ==========================================================
Check        Result  Figure and cause
===========  ======  ==========================================================
slack        open    setup met in every mode and corner; hold misses at 3
                     endpoints in function and 3 to 5 in shift (below)
electrical   pass    all 13 items; the run reports FAIL only because the
                     pending row mtr:electrical had nothing under it, so
                     the row is removed
clocks       not     the check was still running when the session ended
             ended   and the machine was shut down; no verdict was read
===========  ======  ==========================================================

Worst slack per mode and corner, from the command's path lists
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with signoff_02 for
comparison:

=====  ======  ==============  ==============  ===============================
Mode   Corner  Setup (ps)      Hold (ps)       Hold in signoff_02 (ps)
=====  ======  ==============  ==============  ===============================
func   SS      +21.9           -0.7 (2)        -13.8 (1)
func   TT      +75.4           -2.7 (1)        -3.8 (3)
func   FF      +103.4          -5.2 (3)        -3.8 (16)
shift  SS      +404.3          -30.2 (3)       -73.8 (2)
shift  TT      +548.9          -27.9 (3)       -60.3 (5)
shift  FF      +624.0          -27.7 (5)       -53.3 (18)
=====  ======  ==============  ==============  ===============================

The number of endpoints that miss is in parentheses. No endpoint misses
setup, so setup TNS is 0 everywhere. The worst hold path in function is
``scan_in[14]`` into the SI pin of ``u_extender/u_used_mask/g_row[21]``,
and in shift ``core_rst_n`` into ``u_core_reset.stage_0``.

3 Project Checks
================

The project's checks on route_04's final database, netlist and SPEF are
given below.

=====================  ======  ================================================
Check                  Result  Figure
=====================  ======  ================================================
four-state reset       pass    400 samples, no unknown control output
scan shift             pass    16 chains, 24,304 flops, final netlist
scan shift self-test   pass    a netlist with a bypassed flop refused
SLVT share             pass    23.1% (45,745 of 198,190 cells)
utilization            pass    start 53.25%, final 55.8%, die 309.42 x
                               206.28 um
clock skew, insertion  not     still running when the session ended;
                       ended   no figure was read
=====================  ======  ================================================

4 Diagnosis
===========

The wider hold and slew margins at global route (cts_04) removed the slew
misses and most functional hold misses. What is left needs a repair on the
routed database: 3 functional endpoints within 5.2 ps, the two reset
synchronizers in shift, whose hold check exists in shift only, and the
clock slew at TT. The eco stage does these repairs (eco_01.rst), but its
route of the touched nets has not worked yet.
