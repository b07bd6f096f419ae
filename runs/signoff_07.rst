..
   ----------------------------------------------------------------------------
   signoff_07.rst : whole sign-off run on eco_06's layout of route_07 (C1)
   ----------------------------------------------------------------------------

==========================================================
Run signoff_07: Whole Sign-off of the C1 Layout (eco_06)
==========================================================

1 Run
=====

``/usr/bin/time -v signoff run signoff/mtr.toml -j 12 --record --out
/var/cache/signoff-c1b`` ran from a checkout of commit 7177f63 (eco_06's
hand-off Liberty models committed) on the final database, GDS and
synthesis netlist of eco_06 (route_07's route with the eco stage of
commit 04a26c1). Every check ran in both modes at SS, TT and FF. It took
50 min 13 s with a largest process of 14.8 GB; the project's checks, the
view checks and, at the end, a CI run shared the machine. The figures
were written to runs/signoff.csv.

The verdict::

  SIGNOFF FAIL mtr (not signed off): 26 passed; failed: slack, clocks;
  open: electrical; not applicable: frozen, antenna, levels, faults, record

2 Results
=========

- slack: every path meets timing in both modes at every corner. The one
  failing item is that nothing failed under the pending row mtr:slack,
  which is now removed. Worst slack (ps), from the run's reports:

  =====  ======  ======  ======  ======  ======  ======
  Mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
  =====  ======  ======  ======  ======  ======  ======
  func   +12.4   +3.8    +64.7   +1.9    +94.5   +1.7
  shift  +433.1  +3.8    +561.5  +1.9    +632.7  +1.7
  =====  ======  ======  ======  ======  ======  ======

- clocks: 15 of 16 items; port skew of core_clk at SS in function is
  61.8 ps against 44.45 ps, 6 of 94 port registers over, the worst
  ``u_extender/u_seed_buffer/slope_x[14]`` at 441.3 ps against the port
  registers' mean of 503.1 ps. Clock slew passes. New pending row
  mtr:clocks.
- electrical: 11 of 13 items; slew at FF in both modes at 5 pins, worst
  0.3213 ns against 0.32 ns, the scan enable pins of used-mask rows 16 to
  20 (one scan enable net). Pending row mtr:electrical, updated.
- drc (3 of 3, 131 of 651 windows), lvs (7 of 7), routing (6 of 6), grid,
  ir, power (68.33 mW at TT), parasitics, corners, exceptions,
  constrained, sdc, macros, placement, equiv, rtl, gatesim, crossings,
  mutants, coverage, bench, design, structure, size, lock, rebuilt and
  goals pass.

The route_07 GDS streamed from the rewritten wires failed DRC
(signoff_06); this one, from the untouched route, passes, which closes
review rows D12 to D14 for their sign-off part.

3 Project Checks and Power
==========================

``make -k project-checks CLOCK_PARASITICS=build/flow/6_final.spef
THREADS=2`` on the same database: four-state, scan shift (16 chains,
24,478 flops), SLVT share (22.6%, 45,158 of 200,236 cells) and
utilization (53.37% at the start, 56.2% final) pass; the clock check
fails on the register skew only::

  clock     corner registers     min    mean     max    skew srams     min     max sram skew  ps
  core_clk  SS         24384   456.7   536.3   592.5   135.8     6   550.4   568.9     112.2
  core_clk  TT         24384   347.5   401.6   450.0   102.5     6   409.1   423.8      76.3
  core_clk  FF         24384   280.5   325.4   369.6    89.1     6   328.4   341.4      60.9
  CLOCK SKEW FAIL core_clk register skew 135.8 ps at SS above 89 ps

``make power-corners`` with this run's workload activity and its
instance table as reference (TT agrees within 0.03 mW), in mW::

  unit, mW                                              SS        TT        FF
  SRAM macros (Liberty)                              18.93     18.93     18.93
  clock tree                                         11.68     13.98     18.96
  front (ingest, isolation, staging, seeder)          9.10      9.23     11.87
  extender                                            6.74      6.21      7.88
  fitter                                              2.19      1.29      1.57
  top level, stall, resets and repair buffers         1.12      1.19      1.59
  hit-list read and registers                         1.06      1.18      1.51
  configuration and counters                          0.42      0.25      0.31
  AHB slave                                           0.04      0.05      0.06
  total of the instance table                        51.28     52.30     62.69
  total with the assumed macro power                 67.28     68.30     78.69
  leakage                                             6.42      1.57      1.26

- The hand-off view checks (`make views-check`) pass on the same database: LEF, netlist and SPEF, and the Liberty models at SS and FF (568 arcs each within tolerance of flat timing).
