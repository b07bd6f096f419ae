..
   ----------------------------------------------------------------------------
   handoff.rst : views of mtr for the chip top
   ----------------------------------------------------------------------------

======================================
MTR MIP-Track Rejector: Hand-off Views
======================================

1 Views
=======

The block goes to the chip top as a layout, an abstract, a netlist with its
parasitics, two Liberty timing models and the constraints of both modes.
``make handoff`` builds the final database with ``make gds``, writes the
views into ``build/flow/views/`` from ``build/flow/6_final.odb`` and
``build/flow/6_final.gds``, checks them and runs the checks' self-tests.
``make views`` writes the views alone. It builds neither input and stops
when either is missing. Every view is written again on each call, so none
can be left over from an older database.

The views, their files, the commands that write them and the checks that
hold them are listed below.

=============  ==================  ==========================================  ===================================
View           File                Written by                                  Checked by
=============  ==================  ==========================================  ===================================
GDS            ``mtr.gds``         copy of ``6_final.gds``                     sign-off ``drc`` and ``lvs``
LEF            ``mtr.lef``         ``write_abstract_lef``                      ``scripts/check_lef.py``, rebuilt
Netlist        ``mtr.v``           ``write_verilog -remove_cells``             ``scripts/check_netlist_spef.tcl``
SPEF           ``mtr.spef``        ``extract_parasitics``, ``write_spef``      ``scripts/check_netlist_spef.tcl``
Liberty, SS    ``mtr_ss.lib``      ``write_timing_model``                      ``scripts/check_liberty.py``, rebuilt
Liberty, FF    ``mtr_ff.lib``      ``write_timing_model``                      ``scripts/check_liberty.py``, rebuilt
SDC            ``mtr_func.sdc``    ``flow/handoff_sdc.tcl``, functional mode   ``scripts/check_sdc_view.tcl``
SDC            ``mtr_shift.sdc``   ``flow/handoff_sdc.tcl``, scan shift mode   ``scripts/check_sdc_view.tcl``
=============  ==================  ==========================================  ===================================

The LEF, netlist and SPEF come from one openroad session
(``flow/views.tcl``). Each Liberty model comes from a session of its own
(``flow/timing_model.tcl``). The SDC views come from one session for each
mode and corner, which reads the final database and the view SPEF, and a
last one that writes both files (``flow/handoff_sdc.tcl``, section 6). The
GDS view is a byte copy of ``6_final.gds``. The sign-off command reads the
database and the constraints in ``constraints/`` itself and writes its own
netlist and parasitics, so the netlist, SPEF and SDC views are held by the
project's checks alone. "Rebuilt" is the sign-off's check of the committed
copies (section 9).

2 Abstract
==========

The abstract gives the die outline, the pins and one obstruction per layer.
Signal pins are on M4 at the west and east edges and on M5 at the north and
south edges. VDD and VSS are the M9 straps of the power mesh. The session
stops before writing any view if a signal pin lies above M7 or a supply pin
below M8.

The pins of the abstract are counted below.

============  =====  ======  ====================================
Pins          Layer  Shapes  Edges
============  =====  ======  ====================================
Signal        M4     54      west (hit stream), east (result link)
Signal        M5     134     north (AHB-Lite), south (clocks, scan)
VDD and VSS   M9     57      straps across the die
============  =====  ======  ====================================

Every layer that the block uses, M1 to M9 and the threshold-voltage
implants, is obstructed over the whole outline. The block fills M1 to M7
with its own routing and M8 and M9 with its mesh, so the chip top routes
over it on no layer and joins its supplies on the M9 pins. Note that the
M4 and M5 obstructions also cover the signal pins, so the chip top must
reach each pin along its own layer from outside the edge.

3 Netlist
=========

The netlist is the final Verilog netlist of the block, with the scan chains
stitched, the clock tree and every buffer of repair. It has no supply pins.
Cells without function or Liberty view are left out, chosen by their LEF
class, as listed below.

=================  ==========================================  ==========
LEF class          Cells                                       Netlist
=================  ==========================================  ==========
CORE WELLTAP       ``TAPCELL*``                                left out
CORE SPACER        ``DECAP*``, ``FILLER*``                     left out
CORE TIEHIGH, LOW  ``TIEHIx1``, ``TIELOx1``                    kept
BLOCK              ``fakeram7_64x256``, ``fakeram_256x64``     kept
=================  ==========================================  ==========

End caps, antenna diodes and feedthroughs would be left out too, but the
kit has none. The session log lists each master that was left out with its
instance count.

4 Parasitics
============

The SPEF is extracted from the routed wires with the platform's OpenRCX
rules (``rcx_patterns.rules``, model index 0). Coupling capacitance below
0.1 fF is grounded. The rules hold one corner, so the same SPEF serves the
SS and FF models. Extraction of a database without detailed wires writes no
file, and the session then stops. On run route_05 the SPEF of the views
equals the finish stage's ``6_final.spef`` apart from its date line. A net
with a driver and no load has no wire and no entry in the SPEF. These are
the clock tree's dummy loads, the unread AHB-Lite inputs, the macro outputs
that the design leaves unused and 1,336 other cells (section 7).

5 Liberty models
================

Each model is written from the final database, the SPEF and the functional
constraints with propagated clocks, at one corner. The corners are listed
below.

======  ===============  ============  ========
Corner  Conditions       Library       Cell
======  ===============  ============  ========
SS      0.63 V, 100 C    ``mtr_ss``    ``mtr``
FF      0.77 V, 0 C      ``mtr_ff``    ``mtr``
======  ===============  ============  ========

A model holds the setup and hold of each input against its clock, the
clock to output delay of each output as a table over the load, and the
shortest and longest clock tree paths of ``core_clk`` and ``fab_clk``. The
chip top balances its clock tree against these insertion delays.

Only one corner is loaded in each session. With both corners loaded as two
scenes, the FF model took the SS operating conditions, pin capacitances and
clock to output delays.

The constraints are read from a copy without ``set_driving_cell`` and
``set_load``, which the session writes into the build folder.
``write_timing_model`` counts the delay of the clock port's driving cell
into the insertion delay and so into every arc. The output load, read after
the SPEF, stayed in the delays of the port drivers although
``write_timing_model`` sets it aside, so each clock to output table counted
it twice. The setup and hold of an input are single values, taken at an
ideal input transition.

The models leave out the following.

- Scan shift. ``scan_en`` is held at 0, so it has no arc. Shift timing at
  the chip top uses the netlist, the SPEF and the shift constraints.
- ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, which reach no
  register and have no arc.
- The hold check of ``core_rst_n`` and ``fab_rst_n``, which the
  constraints bound by a maximum delay without hold. Their setup arc is
  that of a plain input against the clock pin, with the capture latency
  taken out, and not the latency-free bound of the constraints.
- The shortest clock to output path. Each output arc is the longest path,
  which the chip top then also uses for its hold check of that output.
- The block's own derates and clock uncertainty. The arcs are nominal
  delays of the corner, and the chip top applies its own.
- Supply pins. VDD and VSS appear as inputs without timing.

The SRAM macros have a typical view only, which is read at both corners, so
every figure of the models that rests on a macro is an estimate.

6 Constraints
=============

The two SDC views hold the block's constraints of the functional and the
scan shift mode for a chip top without the sign-off command. Every line of
``constraints/mtr_func.sdc`` and ``constraints/mtr_shift.sdc`` is kept as
written, with its comment: clocks, uncertainty, case analysis, derates,
drive and load, the reset pins' delays, crossings and exceptions. Only the
port delays that count from a register change. The block's own SDC sources
the sign-off command's ``sdc.tcl``, whose ``at_mean_arrival`` gives each of
these delays a ``-reference_pin``, the clock pin of the register nearest
the mean clock arrival at the loaded corner. The views give each such delay
as a number against its clock instead and source nothing.

OpenSTA counts a ``-min`` delay from the early arrival at the reference pin
and a ``-max`` delay from the late one, which differ by the 5% derates of
the clock path (65 ps for ``core_clk`` at SS). Each view therefore adds the
early or the late arrival to an input delay and takes it off an output
delay (``-max [expr {400 + $core_max}]``), which gives every port the slack
of the block's own SDC. A single mean arrival would move each setup and
hold slack at a port by half that spread.

The arrivals depend on the corner, and ``core_clk`` reaches its reference
register about 204 ps earlier at FF than at SS, far beyond any tolerance
of one set of figures. Each view therefore holds the arrivals at SS and FF,
the corners of the Liberty models, and the chip top chooses one by setting
``mtr_corner`` to ``SS`` or ``FF`` before it reads the file with the tree
built (``clock_tree_built`` set to 1), in a session of one corner, as the
sign-off does. Any other value stops the file with an error. With ideal
clocks every arrival is 0, and the delays are the budgets of the
Specification counted from the clock edge, as the block's own SDC gives
them before its tree is built. The two cases differ because with ideal
clocks the block's registers switch at the edge itself, so a chip top that
times the block before its own tree is built must not read the propagated
figures. The arrivals include the delay of the ``BUFx4`` that the SDC sets
as the driver of every input, the clock pins among them.

The arrivals of Release 1.0's database (run sdc_01) are listed below in ps.
``at_mean_arrival`` picks the reference register in each session anew, so
it can differ between the corners and between the modes.

=====  ======  ========  ===========================================================  =======  =======
Mode   Corner  Clock     Reference register                                             Early     Late
=====  ======  ========  ===========================================================  =======  =======
func   SS      core_clk  ``u_extender/u_used_mask/g_row[13].row[1]$_SDFF_PP0_``       455.119  519.952
func   SS      fab_clk   ``u_ahb.hrdata[16]$_SDFF_PN0_``                               98.991  113.735
func   FF      core_clk  ``u_fitter.u_accept/u_multiplier/m3_high_carry[5]$_DFF_P_``  277.423  316.251
func   FF      fab_clk   ``u_ahb.bridge_wdata[3]$_DFFE_PP_``                           60.149   68.826
shift  SS      core_clk  ``u_config/write_geom_high$_SDFF_PP0_``                      461.797  522.212
shift  SS      fab_clk   ``u_ahb.hrdata[16]$_SDFF_PN0_``                               98.991  113.735
shift  FF      core_clk  ``u_config/u_counters/pulse_q[3]$_SDFF_PP0_``                280.611  317.334
shift  FF      fab_clk   ``u_ahb.bridge_wdata[3]$_DFFE_PP_``                           60.149   68.826
=====  ======  ========  ===========================================================  =======  =======

Each view opens with a header that names the script, the source SDC and
the final database, by its file name and its SHA-256, and says that the
file is generated and is not to be edited. It holds no date or path, so a
rebuild from the same database is equal byte for byte. The generator stops
on any line of the source SDC that leans on ``sdc.tcl`` in a way it has no
rule for, so a new kind of port delay cannot pass through unresolved.

7 Checks
========

``make views-check`` holds the views in ``build/flow/views/`` to the rules
below. Each part runs even when an earlier one fails, and the target prints
``VIEWS CHECK PASS`` or ``VIEWS CHECK FAIL`` with the parts that failed.
Reports and logs are written to ``build/checks/views/``.

The abstract (``scripts/check_lef.py``) must hold exactly the macro
``mtr`` of class BLOCK with a size of 309.42 x 206.28 um, the frozen die.
Every port of the Interface document must have a pin of the right
direction, and no other signal pin may exist. Each shape of a signal pin
must lie on M1 to M7 and touch the edge that its port has in the pin map of
the Specification (hit stream west, result link east, AHB-Lite, ``fab_clk``
and ``fab_rst_n`` north, clocks, resets and scan south). VDD and VSS must
have shapes on M8 and M9 only, inside the outline. M1 to M9 must each be
obstructed over the whole outline. A line of the LEF that the script does
not read fails the check.

The netlist and SPEF (``scripts/check_netlist_spef.tcl``, in ``sta``) must
link with the kit's LVT and SLVT Liberty at SS and the views of both macro
masters, with no black box and no warning, and must hold four instances of
``fakeram7_64x256`` and two of ``fakeram_256x64``. ``read_spef`` must give
no warning, and ``report_parasitic_annotation`` must find every driver of
a net with a load annotated. Drivers without a load are counted and listed
by master.

Each model (``scripts/check_liberty.py``) is compared with flat timing of
the final database and the handed-off SPEF at its own corner, which
``scripts/report_port_timing.tcl`` reports in a session of its own. That
session reads the functional constraints without drivers, loads, port
delays, clock uncertainty, derates and the reset pins' maximum delay, which
is what the model is made without. For each clock it launches every input
at 0 and captures every output at 0, so that a setup margin is the period
less the slack, a hold margin is the negative slack, and a clock to output
delay is the period less the slack at the SDC's 10 fF load. The model's
tables are read at 10 fF plus the output pin's own capacitance. Every arc
of the model must have a flat path and every flat path an arc, within the
tolerances below.

==================  =========  ==================================================
Arc                 Tolerance  Reason
==================  =========  ==================================================
Setup, hold         0.05 ps    the same timer on the same paths
Clock to output     2 ps       the table leaves out the port wire's resistance in
                               front of the load
==================  =========  ==================================================

The results on run route_05 are listed below. Every check passed.

================  ===========================================================
Check             Result on route_05
================  ===========================================================
LEF               outline 309.42 x 206.28 um, 188 signal pins on their edges
                  (54 on M4, 134 on M5), VDD and VSS with 57 shapes on M9,
                  M1 to M9 obstructed
Netlist and SPEF  198,058 instances of 136 masters linked, the six macros
                  among them, 197,368 nets, 3,540 drivers without parasitics
                  and none of them with a load
Liberty, SS       568 arcs (218 setup, 214 hold, 136 clock to output), setup
                  and hold within 0.0004 ps, clock to output from -0.76 to
                  -0.48 ps
Liberty, FF       568 arcs, setup and hold within 0.0004 ps, clock to output
                  from -0.77 to -0.47 ps
================  ===========================================================

Each SDC view (``scripts/check_sdc_view.tcl``) is checked in both modes at
SS and FF, in two sessions for each mode and corner. The first reads the
block's own SDC in openroad as the sign-off reads it: the kit's LVT and
SLVT Liberty of the corner with the macros' views, the final database and
the view SPEF, and then the SDC with the tree marked as built and
``sdc.tcl`` at hand. The second reads the view in ``sta`` with the same
Liberty, ``mtr.v``, ``mtr.spef`` and ``mtr_corner`` set to the corner, and
nothing else. Each session writes the worst setup and hold slack of the
paths from every input and to every output, the clock pins aside. The view
may source nothing and name no reference pin outside its comments.
``read_sdc`` must give no error and no warning, so a query that matches
nothing fails the check. Every port of the reference must be in the view's
report, with both slacks within 0.05 ps of the reference or unconstrained
in both. The written arrivals are rounded to 0.001 ps, and both sessions
time the same paths on the same parasitics with the same timer, so a
larger difference is a fault and not rounding. A delay moved by 10 ps, as
in the self-test, is 200 times the tolerance. A missing report, a report
without its end line or a line that the script does not read fails the
check as well.

The SDC views of Release 1.0's database were checked in run sdc_01, with
the results below. Every check passed. "Compared" counts the setup and
hold slacks that are constrained in both sessions. The others are
unconstrained in both: ``scan_en``, held by case analysis, the unread
``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, the hold of both reset
pins in function, and in shift ``scan_in[0]`` to ``scan_in[14]`` and
``scan_out[0]`` to ``scan_out[14]``, for which OpenSTA finds no path with
either SDC.

=====  ======  =====  ========  ==================  =================  =================
Mode   Corner  Ports  Compared  Largest difference  Worst setup        Worst hold
=====  ======  =====  ========  ==================  =================  =================
func   SS      186    352       +0.001 ps           +3.145 ps          +2.195 ps
func   FF      186    352       +0.001 ps           +110.052 ps        +1.388 ps
shift  SS      186    294       -0.001 ps           +5,486.759 ps      +38.950 ps
shift  FF      186    294       -0.001 ps           +5,669.602 ps      +12.418 ps
=====  ======  =====  ========  ==================  =================  =================

The drivers without a load are 8 unread inputs, 256 unused macro outputs,
the 1,940 dummy loads of the clock tree and 1,336 other cells, most of them
``BUFx2`` cells with a tied input in ``u_front.u_stage`` (1,024) and
``u_hit_list`` (224). A negative clock to output difference means that the
model gives the output earlier than flat timing does. The clock tree path
arcs of the models are not compared.

8 Self-tests
============

Each check is seen to fail on a planted fault, and for that fault. The
self-tests are listed below with the faults they plant.
``make views-selftests`` needs no database and can run in CI.
``make views-check-selftests`` plants its faults in copies of the built
views and reuses the flat report of ``views-check``, so it runs only after
``make views-check`` on the final database, as ``make handoff`` does.

=============================  ========================================  ===========================
Target                         Planted fault                             Must print
=============================  ========================================  ===========================
``views-selftests``            ``tests/cases/lef_bad``: ``hit_data[5]``  ``LEF FAIL 1 problem``,
                               moved from the west to the east edge      not on the west edge
``views-selftests``            ``tests/cases/liberty_bad``: the setup    ``LIBERTY FAIL SS: 1 of``,
                               of ``hit_data[7]`` raised by 3 ps         differs by +3.000 ps
``views-check-selftests``      the SPEF without its first net that has   ``NETLIST SPEF FAIL 1
                               a cell driver                             problem``, not annotated
``views-check-selftests``      the netlist with its first ``BUFx2``      ``NETLIST SPEF FAIL``,
                               master renamed to ``BUFx2_UNKNOWN``       not found
``views-check-selftests``      the built SS model with its first         ``LIBERTY FAIL SS: 1 of``,
                               setup arc raised by 3 ps                  differs by +3.000 ps
``views-check-selftests``      the built functional SDC with the         ``SDC VIEW FAIL func SS:
                               ``-max`` input delay of ``res_credit``    1 problem``, ``res_credit``
                               raised by 10 ps, checked at SS            setup, -9.999 to -10.009 ps
=============================  ========================================  ===========================

On run route_05 every self-test refused its fault as expected. The SPEF
case dropped the net of ``u_stall.stall_count$_SDFF_PN0_/QN``, and the
built model case raised the setup of ``ahb_hready`` (rising input) against
``fab_clk``. On run sdc_01 the SDC case was refused with ``res_credit``
setup 9.999 ps short of the reference and no other problem.

9 Committed views
=================

The LEF and both models are committed under ``views/``, with the file names
that they have in ``build/flow/views/``, so that the sign-off's rebuilt
check (``[[rebuilt]]`` in ``signoff/mtr.toml``) pairs each built view with
its committed copy by name. The folder is kept apart from the build and
from ``tests/``, because these files are deliverables and not test inputs.
Each file says in its header that it is generated and by which script. The
GDS, netlist and SPEF are built and never committed.

The committed models come from the final database of run release_04, the
Release 1.1 layout built by the flow of commit ``a6545d4`` (copied from
that run's ``build/flow/views/`` at ``03f9d8d``); its LEF equals the one
committed before, from route_08, whose layout Release 1.0 (``b578fca``)
rebuilt, and Release 1.0's models stay at that commit. The models of route_11,
committed before them, differed from release_04's in 3 entries at FF and 7
at SS, since the two runs' global routes differed in two nets (Release
Notes, section 1.1.4). ``make views-update`` copies them from
``build/flow/views/`` and refuses views that were not written from
``build/flow/6_final.odb`` with extracted parasitics. The rebuilt check
then requires the LEF to be equal and the Liberty figures to agree within
1% or 0.5 ps.

10 Building
===========

The targets are run as below, from the top of the repository.

.. code-block:: sh

   make handoff
   make views views-check

The settings of the targets are listed below.

=============== ========================== ==============================================
Variable        Default                    Effect
=============== ========================== ==============================================
``THREADS``     2                          threads of each openroad and sta session
``PARASITICS``  ``extract``                ``global_route`` estimates the SPEF from
                                           global routes, for a database without
                                           detailed wires
``VIEWS_ODB``   ``build/flow/6_final.odb`` database that the views and checks read
``VIEWS_GDS``   ``build/flow/6_final.gds`` layout that is copied as ``mtr.gds``
``VIEWS``       ``build/flow/views``       folder of the views
``VIEWS_CHECK`` ``build/checks/views``     folder of the checks' reports and logs
=============== ========================== ==============================================

A SPEF from global routes, and both models built on it, are estimates and
are never handed off or committed. The ``views`` target prints ``VIEWS
PASS`` when every view is present and not empty, and ``VIEWS FAIL`` with
the cause otherwise. Its logs are ``views.log``, ``timing_model_SS.log``,
``timing_model_FF.log``, ``handoff_sdc_MODE_CORNER.log`` and
``handoff_sdc.log`` under ``build/flow/logs/``. The measured arrivals are
kept in ``build/flow/handoff_sdc/``.
