..
   ----------------------------------------------------------------------------
   eco_07.rst : eco stage with the SRAM clock pin on release_01's route
   ----------------------------------------------------------------------------

=========================================================
Run eco_07: Eco Stage with the SRAM Clock on release_01
=========================================================

1 Run
=====

The eco stage of the release run release_01 (commit ``8c4c351``) left one
hold miss at FF: -2.8 ps at ``wd_in[34]`` of the even geometry RAM's
macro, from ``u_config/access_data[2]``. Its hold pass tried 4 data
cells, 15 launch clock cells and **0 capture clock cells**: the walk from
an endpoint back to its clock took only the pins A and CLK as clock
inputs, and the macro's clock pin is ``clk``, so an SRAM's own clock
buffer (``clkbuf_sram_N``, flow/cts.tcl) was never tried. flow/eco_swap.tcl
now takes ``clk`` as well.

The steps repair_ss, repair_ff, repair_tt and check_ss, then the report
sessions func FF, func TT and shift FF, ran one after the other on a copy
of release_01's ``5_route.odb`` and the parasitics of its extract step
(``/var/cache/exp-eco``, 2 threads a session, ``MTR_SLEW_WIDE=1``), from
the working copy of flow/eco_swap.tcl that is committed with this record.
The finish and gds stages and a sign-off run have not been made on this
eco database.

2 Figures
=========

Each at its own corner, function mode, in the sign-off's order (one
corner a session, parasitics before constraints)::

  repair_ss func ss, start           setup    -1.5 ps  hold    -7.4 ps
  registers after 585 ps at SS: 692, latest 614.8 ps
  registers after 585 ps at SS: 0 (63 clock swaps)
  setup round 1                      setup     4.8 ps  hold    -7.4 ps
  hold round 1                       setup     4.8 ps  hold     2.5 ps
  repair_ff func ff, start           setup   114.5 ps  hold    -2.8 ps
  hold round 1                       setup   114.5 ps  hold     1.6 ps
  repair_tt func tt, start           setup    83.2 ps  hold     3.3 ps
  check_ss func ss, start            setup     4.8 ps  hold     2.1 ps
  after 0 undone of 3                setup     4.8 ps  hold     2.1 ps
  report func ff, start              setup   113.9 ps  hold     1.6 ps

The FF pass kept three swaps: ``clkbuf_sram_0`` (the even geometry RAM's
own clock buffer) to SLVT took ``wd_in[34]`` from -2.8 to +0.7 ps, the
free-register leaf ``clkbuf_6_23__f_core_clk_regs`` to SLVT took it to
+2.6 ps, and a sums slot's clock buffer took a scan input from 1.4 to
2.9 ps. The SS check undid none of them. repair_ss is the same as in
release_01 (67 swaps: 63 clock cells of the latest registers, the rest
setup and hold). No net was over the slew limit at any corner, so the
slew candidates of ``SLEW_WIDE=1`` were not exercised by this run.

3 Port Registers at SS
======================

release_01's sign-off then failed its port skew on late registers
(51.2 ps against 44.45 ps, ``u_fitter.u_sums/g_slot[3].sums[87]`` at
541.9 ps against a mean of 490.7 ps). repair_ss now also swaps the clock
cells of each port register more than 30 ps after the mean to SLVT,
nearest first, with the clock pass's acceptance (the register earlier,
setup and hold TNS not worse). Run again as repair_ss alone on the same
copy (3 threads)::

  port registers: 95, mean of all registers 490.8 ps, 10 more than 30 ps
    after it, latest 541.9 ps
  port registers after 5 swaps: mean 488.4 ps, 3 more than 30 ps after it,
    latest 536.6 ps, earliest 447.7 ps, 3 with no swap left

The measure equals the sign-off's (mean 490.8 against 490.7 ps, the same
latest register at 541.9 ps). Five swaps were kept, among them three
delay buffers of the trunk, which move the mean too; the latest port
register stays 48.2 ps after the mean, over the 44.45 ps window, and the
earliest is 40.7 ps before it. So the eco stage narrows the miss but
cannot close it: the late registers' delay lies behind their clock
gates, which the clock pass had already sped.

4 What Is Open
==============

Finish, GDS and a whole sign-off run on this eco database; the next
closure run takes them from ``make signoff`` at the commit of this
record. The shift FF report of this run is in its log folder only.
