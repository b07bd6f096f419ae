..
   ----------------------------------------------------------------------------
   ports_01.rst : trial of the port registers' clock on a built tree
   ----------------------------------------------------------------------------

======================================================
Run ports_01: Port Registers' Clock on the Built Tree
======================================================

1 Run
=====

signoff_07 failed its clocks check on port skew: 6 of 94 port registers
of core_clk arrived more than 44.45 ps (5% of the period) before the mean
at SS, the worst ``u_extender/u_seed_buffer/slope_x[14]`` 61.8 ps early.
flow/port_registers.tcl moves each port register that arrives more than
20 ps before the mean at SS onto a BUFx2 of its own below its leaf net,
for up to three rounds. Mean and arrivals are those of the SDC helper's
own measure (midway between early and late), on placement parasitics.
It is not wired into the tree stage: a change of flow/cts.tcl would make
every later stage of a build run again, and the trial below did not show
it to be the fix that the layout needs.

The trial ran the procedure in a session of its own
(``flow/port_registers_trial.tcl``: it reads the tree
database, loads both scenes, reads the SDC with the tree marked as built
and calls the procedure) on a copy of ``5_1_tree.odb`` of the release run
release_01 at commit ``8c4c351``: the tree just built, with the SRAM clock
pins back on it, before the split of slow clock pins and before repair.
4 threads, about 10 minutes a trial.

2 Figures
=========

The port registers are the endpoints of the setup paths from every input
and the startpoints of those to every output, clocks and scan_en left
out: 95 registers, against the 94 that signoff_07 counted on its layout.
They include the ends of the scan chains, whose scan_in and scan_out
ports have budgets in the functional SDC.

=====================  ===============  ===============
Port registers         SS (ps)          FF (ps)
=====================  ===============  ===============
Mean of all registers  510.5            307.8
Before                 475.8 to 583.8   282.1 to 351.2
After one round        494.3 to 583.8   297.3 to 351.2
=====================  ===============  ===============

One round moved the two core reset synchronizer stages (483.4 and
475.8 ps) onto ``clkbuf_port_1_0``, which brought them to 494.3 ps; no
port register was then more than 20 ps early. Twelve registers stayed
more than 20 ps late, the latest two scan-chain ends of the fitter's sums
(``g_slot[3].sums[87]`` and ``g_slot[9].sums[153]``, 581.2 and 583.8 ps,
73 ps after the mean), then the result link's ``credit_returned``,
``res_data[11]`` and ``res_data[13]`` (547.5 ps) and fit queue entries
behind their clock gates (535 to 542 ps).

A second version also gave each late group a buffer of its own on the net
above its leaf buffer. It did not help: after three rounds the latest
stood at 581.0 ps (from 583.8) and the result link's at 555.3 ps (from
547.5), because their delay lies above the clock gates or in the shared
trunk, not in the leaf. That move was dropped, and late registers are
only counted.

3 What It Shows and What Is Open
================================

On this tree the port window is broken by late registers, not early
ones, on placement parasitics: 73 ps after the mean at SS is past the
44.45 ps window. The arrivals move from this point through repair and
routing (signoff_07's early registers do not show here, since this is a
new placement), so the trial tells which side can be mended by the flow,
not the routed figure. The early side is mended by the buffers; the late
side needs the port registers away from the late gated branches, for
example scan-chain ends taken from ungated registers near the mean by the
stitcher, or the tree's redesign (clock_skew in signoff/pending). Neither
has been run. The trial has not been run through a global or detailed
route.
