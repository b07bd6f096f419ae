..
   ----------------------------------------------------------------------------
   rebuild_01.rst : Release 1.1 rebuilt on a new machine, global route twice
   ----------------------------------------------------------------------------

=====================================================================
Run rebuild_01: Release 1.1 Rebuilt, and Its Global Route Run Twice
=====================================================================

1 Run
=====

The build folders of Release 1.1 did not survive a change of machine, and
release_04's layout had not repeated route_11's (release_04, section 6).
A clean clone of commit ``2197d3e``, whose RTL, flow scripts, constraints
and checks equal those of ``a6545d4`` (only the router memory trial's
script differs, and no stage reads it), with ``build`` linked to an empty
folder, ran::

  /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 \
      SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

from 00:09:02 UTC on a new machine of the same kind (15 cores, 47 GB), to
which a 32 GB swap file had been added. Beside it ran the floorplan and
placement trials of carry_01, a clean-clone CI run, and the second global
route of section 4.

2 Stages
========

Each stage ran from its inputs, with the results listed below.

=============  ============  ================================================
Stage          Wall time     Result
=============  ============  ================================================
synth          2 min 37 s
floorplan,     27 s
pdn, scan
place          33 min 33 s   189,410 cells, utilization 53.1%, SS setup WNS
                             -19.1 ps, TNS -48.6 ps, 3 failing endpoints, as
                             release_04
cts            13 min 5 s
grt            1 h 14 min    no overflow; after the incremental route setup
               53 s          0.0 ps at SS, hold +16.9 ps at SS and +9.0 ps at
                             FF; its log equals the second run's (section 4)
route          54 min 59 s   0 violations after iteration 6 (32,699, 3,431,
                             1,911, 68, 6, 6, 0, as route_11), router 47 min
                             58 s, peak 47,810.22 MB
eco            11 min 37 s   setup +111.9 ps at FF and +71.2 ps at TT, hold
                             +1.5 ps at FF and +8.9 ps at TT (the stage's own
                             reports)
finish, gds    4 min 42 s    the finish stage's extracted slack: SS setup
                             +3.8 ps, hold +16.2 ps at SS and +1.5 ps at FF
=============  ============  ================================================

``make gds`` took 3 h 15 min 53 s (00:09:02 to 03:24:55). A shell loop
outside the repository read the router's resident size and the machine's
swap each minute: the largest sample was 48.9 GB of resident size, and
swap in use reached 4.4 GB.

3 Against release_04 and route_11
=================================

The router's violations after each iteration equal route_11's and not
release_04's (32,544 after iteration 0). The Liberty models that ``make
views`` wrote are byte for byte route_11's (commit ``641547c``), and differ
from the committed ones, which are release_04's, in about 680 value lines
of each corner; the LEF equals the committed one. So this rebuild repeated
route_11's layout, and release_04 is the run whose global route gave two
nets other guides.

4 Global Route Twice
====================

A second clone of ``2197d3e`` took a copy of this run's build folder as
soon as the tree stage had ended (00:58:48) and ran ``make grt
THREADS=8`` beside this run's own global-route stage. Both stages' logs
are equal but for times and memory figures, both ``5_cts_shift.odb`` files
are byte for byte equal, and a session of one thread for each database
listed every net's global-route guides: all 195,043 nets have the same
guides. The two ``5_grt.odb`` files still differ in their bytes (from byte
102,992,561). Of four global routes from equal inputs at eight threads
(route_11, release_04 and the two here), one gave other guides; the cause
is still not found.

5 Sign-off
==========

``make views`` wrote the views (VIEWS PASS, 8 views), and the whole
``signoff run signoff/mtr.toml -j 12 --record`` ran from about 03:29
beside the project's checks. It ended::

  SIGNOFF FAIL mtr (not signed off): 27 passed; failed: rebuilt; not
  applicable: lock, frozen, antenna, levels, faults, record

- rebuilt (1 of 3): the LEF equals the committed one. The Liberty models
  differ from the committed ones in the entries that release_04's run
  found against route_11's, the other way round: 3 at FF (pin
  capacitances of ``ahb_hrdata[24]``, ``ahb_hrdata[21]`` and
  ``scan_out[2]``) and 7 at SS (the setup constraints of ``hit_sop`` and
  ``hit_valid``, 20.87 against 20.30 ps the first, and the same pin
  capacitances).
- Every other check passed, with route_11's figures: setup function
  SS/TT/FF +7.7/+71.2/+111.9 ps, shift +433.9/+561.9/+632.3 ps; hold
  SS/TT/FF +16.2/+8.9/+1.5 ps in both modes; port skew 36.1 ps, clock
  skew 60.2 ps, clock slew 43.5 ps; no electrical miss; DRC 0 judged
  markers, LVS and routing (0 violations) pass; IR 1.77% on VSS (12.4 mV)
  and 0.85% on VDD; power 68.16 mW at TT, 15.16 mW of it the clock
  network; 193,790 placed cells, 55.9%; bench 1,026 cycles and 2.53%.
- record: not applicable, since ``--record`` writes the figures instead
  of comparing them (17 figures, to runs/signoff.csv of the clone, which
  is not committed: Release 1.1's record stays release_04's).

The project's checks passed: four-state reset (400 samples), scan shift
(16 chains, 24,478 flops) and its self-test, SLVT share 23.0% (44,496 of
193,790 cells), utilization 53.37% at the start and 55.9% final, and the
clock check, core_clk skew 72.5 ps and insertion 379.3 ps at SS, fab_clk
skew 6.0 ps, as route_11's.

The view checks passed (VIEWS CHECK PASS: LEF, netlist and SPEF, Liberty
at SS and FF with 568 arcs each within tolerance of flat timing, SDC
views of both modes at SS and FF within 0.05 ps), and each check's
self-test refused its planted fault.

The whole ``make signoff`` took 4 h 42 min 9 s (``/usr/bin/time``: largest
resident size 48,957,668 kB, the router's; exit status 2, its last line
``failed: signoff run``, for the rebuilt check).

6 What Stays Open
=================

A clean checkout of ``a6545d4`` gave route_11's layout here, so its
rebuilt check fails against Release 1.1's committed models, which are
release_04's. The global route's non-determinism was not reproduced in
the two runs of section 4, so its cause is still open.
