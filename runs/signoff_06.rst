..
   ----------------------------------------------------------------------------
   signoff_06.rst : whole sign-off run on route_07, stopped at its DRC failure
   ----------------------------------------------------------------------------

============================================================
Run signoff_06: Sign-off of route_07, Stopped after its DRC
============================================================

1 Run
=====

``/usr/bin/time -v signoff run signoff/mtr.toml -j 8 --record --out
/var/cache/signoff-c1`` was started from a checkout of commit 8f6c214
(route_07's hand-off Liberty models committed) on the final database, GDS
and netlist of route_07. The project's checks ran beside it (route_07.rst).
It was stopped by hand after 42 min 47 s, once its DRC had failed and the
cause was found; the checks after power (LVS, routing, timing, clocks,
electrical and the rest) did not run, and it wrote no figures to
runs/signoff.csv.

2 Results up to the Stop
========================

::

  PASS  lock, rebuilt, size, structure, design, bench, coverage, equiv,
        crossings, rtl, gatesim, mutants, placement, power
  FAIL  drc          2 of 9 items passed, 1975 s
        fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 11.763 um, ...
        fail rule/M2.S.6: 261 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 2248 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        fail rule/V1.M2.EN.2: 53332 of 'enclosure of V1 by M2 on one side : 5nm' ...
        fail rule/V1.S.3: 22 of 'Min. corner-to-corner spacing between two V1 instances ...'
        (and M2.S.2 once, M4.S.2 twice)

3 Cause
=======

route_05's GDS, from the same router, was clean (signoff_04). The stage
that is new between them is the eco stage, whose first session extracted
the parasitics and then wrote its database. A DEF written from route_07's
routed database has 3,494,569 wire segments; one written from the eco
stage's output has 422,191, and the gds stage warned 26 times that it
joined short-edged M2 path segments (none on route_05). The extraction
rewrites the routed wires in the block, and the rewritten wires stream
with the spacing, enclosure and missing-shape errors above. The eco stage
now extracts in a session that writes no database (commit 04a26c1), and
eco_06 repeats it on route_07's untouched route.

The layout of signoff_05 (eco_04 on route_05) came from the same kind of
session; its DRC and LVS were not run, so its GDS is taken to carry the
same defect.
