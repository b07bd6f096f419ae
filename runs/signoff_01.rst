..
   ----------------------------------------------------------------------------
   signoff_01.rst : first whole sign-off runs, without a routed layout
   ----------------------------------------------------------------------------

=========================================
Run signoff_01: Whole Sign-off, Unrouted
=========================================

1 Runs
======

Because run route_01 did not finish, no routed database or GDS exists. The
whole sign-off was run twice on what does exist, each with
``signoff run signoff/mtr.toml -j 6`` from the repository root at commit
c312d52.

1. On the configured files, so with no final database. Every check that
   needs the layout stops on the missing file, and each stands in
   signoff/pending.
2. On the global-route database of run cts_02, with
   ``-D database=build/flow/5_grt.odb`` (out folder
   ``build/signoff/grt_whole``). This database holds the final netlist
   with fill left out and no wires, so the checks of the netlist, the
   placement, the macros and the grid are real, and timing, routing, DRC
   and LVS cannot run.

The first run ended with the verdict below::

  SIGNOFF OPEN mtr (not signed off): 6 passed; open: gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, routing, antenna,
  power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, record; not applicable: frozen, rebuilt, levels,
  faults

The six checks that passed are lock, design, bench, coverage, mutants and
goals, with the bench figures ``bench_event_interval_cycles=1026`` and
``bench_extender_stall_pct=2.53``.

2 Global-Route Database
=======================

The results of the second run are listed below. A check marked "passes"
failed only on its own pending row, which the command asks to remove once
nothing fails under it. The rows stay, because the run that counts is the
one on the final database.

===========  ==================================================================
Check        Result on the global-route database of cts_02
===========  ==================================================================
size         171,330 cells, buffers and ties aside, against 150,000 (fails)
structure    passes, with the 8 unread AHB-Lite inputs listed under [[allow]]
equiv        passes, with scan_en at 0 and the scan outputs not compared
crossings    passes in function; shift only shifts chains and is not searched
placement    passes
macros       passes
grid         passes
antenna      passes; the kit has no antenna rules
routing      fails: 194,696 of 196,280 signal nets open, as there are no wires
parasitics   cannot run: extraction found no routed net
timing       cannot run (slack, clocks, electrical, sdc, constrained,
             exceptions, corners), for the same reason
drc, lvs     cannot run: no GDS
===========  ==================================================================

3 Still Open
============

Timing, clocks, electrical limits, IR drop, power, DRC and LVS have not been
judged by the command on any layout. They wait for a routed database
(route_01.rst gives the next run's changes). runs/signoff.csv is not
written yet, since its figures must come from a run on the final database.
