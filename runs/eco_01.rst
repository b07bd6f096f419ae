..
   ----------------------------------------------------------------------------
   eco_01.rst : first repair on the routed database, stopped
   ----------------------------------------------------------------------------

=====================================================
Run eco_01: Hold, Slew and Clock Slew ECO, Stopped
=====================================================

1 Run
=====

The eco stage of commit 1a7db52 ran on route_04's database, inside the
``make gds THREADS=8`` of route_04. Its first session (shift SDC, 8
threads) and the repairs of its second (functional SDC, 14 threads,
jemalloc) finished; its detailed route was stopped by hand 12 minutes into
its first iteration. Before it, the stage had been tried on a copy of
cts_04's global-route database with global-route parasitics, up to the
detailed route, which found three faults that the committed script
answers: a scene defined after the database crashed the parasitics
estimator, ``insert_buffer`` stopped in the legalizer (signal 8 in
``pointOffMacro``), and ``repair_timing -hold`` in the shift session put
buffers on input paths that then missed setup in function by 6.8 ps.

2 Repairs
=========

The flow's own figures on extracted parasitics, before and after each
session's repair, are given below.

==================================  ======================  ======================
Figure                              Before                  After
==================================  ======================  ======================
Shift hold, SS / FF                 -35.3 / -36.8 ps        +16.0 / -7.0 ps
Reset D pins buffered               n/a                     2 pins, 7 BUFx2
Clock pins over 55 ps at TT         9 (skid registers of    2 tree buffers to
                                    hit-list word 2 and     BUFx16f
                                    others)
Slew and load misses (flow view)    6 slew, 1 load          4 buffers
Function hold, SS / FF              -0.1 / -0.6 ps          +10.3 / +3.4 ps (8
                                                            buffers)
Function setup, SS                  +29.9 ps                +29.9 ps
Touched nets                        n/a                     9 (shift), 26
                                                            (function)
==================================  ======================  ======================

The shift figure after repair leaves -7.0 ps at FF on an endpoint that is
not a reset pin; the shift session does not repair it, because OpenSTA
does not time the registers behind clock gates held open by SE the way
sign-off does.

3 Detailed Route
================

With the wires of 14 nets taken off and the incremental global route
ended, ``detailed_route`` started over the whole die and reported::

    Completing 20% with 0 violations.
    elapsed time = 00:07:26, memory = 40306.24 (MB).
    Completing 30% with 1873244 violations.
    elapsed time = 00:11:35, memory = 15940.02 (MB).

together with 68 warnings ``marker bloat 4x width but could not find two
grids to add marker cost`` on 18 to 36 nm boxes on M2 and M3. A route that
starts from 1.9 million violations cannot end within a session, so it was
stopped. The cause has not been found. The count suggests that the router
judged the existing wires against guides that no longer fit them, and the
next try is a route with the guides of every net written again before
the router starts, or the spare-cell route of the ECO notes that holds
the untouched nets as special wires.

4 Outcome
=========

The eco stage is kept as ``make eco`` and left out of ``make gds``, whose
finish stage reads the route stage's database again. The hold misses of
shift and the clock slew at TT stay open (signoff_03.rst).
