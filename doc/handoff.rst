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
``make views`` writes them into ``build/flow/views/`` from the final database
``build/flow/6_final.odb`` and the layout ``build/flow/6_final.gds``. It does
not build those two files, and it stops when either is missing.
``make handoff`` builds them first and then writes the views. Every view
is written again on each call, so none can be left over from an older
database.

The views, their files and the commands that write them are listed below.

=============  ==================  =============================================
View           File                Written by
=============  ==================  =============================================
GDS            ``mtr.gds``         copy of ``6_final.gds``
LEF            ``mtr.lef``         ``write_abstract_lef -bloat_occupied_layers``
Netlist        ``mtr.v``           ``write_verilog -remove_cells``
SPEF           ``mtr.spef``        ``extract_parasitics``, ``write_spef``
Liberty, SS    ``mtr_ss.lib``      ``write_timing_model``
Liberty, FF    ``mtr_ff.lib``      ``write_timing_model``
SDC            ``mtr_func.sdc``    copy of the functional constraints
SDC            ``mtr_shift.sdc``   copy of the scan shift constraints
=============  ==================  =============================================

The LEF, netlist and SPEF come from one openroad session
(``flow/views.tcl``). Each Liberty model comes from a session of its own
(``flow/timing_model.tcl``).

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
over it on no layer and joins its supplies on the M9 pins.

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
file, and the session then stops.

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

The constraints are read from a copy without ``set_driving_cell``, which
the session writes into the build folder. ``write_timing_model`` counts the
delay of the clock port's driving cell into the insertion delay and so into
every arc. The setup and hold of an input are single values, and without
a driving cell they are taken at an ideal input transition.

The models leave out the following.

- Scan shift. ``scan_en`` is held at 0, so it has no arc. Shift timing at
  the chip top uses the netlist, the SPEF and the shift constraints.
- ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, which reach no
  register and have no arc.
- The hold check of ``core_rst_n`` and ``fab_rst_n``, which the
  constraints bound by a maximum delay without hold.
- The block's own derates and clock uncertainty. The arcs are nominal
  delays of the corner, and the chip top applies its own.
- Supply pins. VDD and VSS appear as inputs without timing.

The SRAM macros have a typical view only, which is read at both corners, so
every figure of the models that rests on a macro is an estimate.

6 Constraints
=============

The two SDC files are the block's own constraints of the functional and
the scan shift mode, as they stand in the repository. Their port delays
count from the mean clock arrival at the registers, which they find with
the sign-off command's ``sdc.tcl``, so a tool that reads them needs that
installation.

7 Building
==========

The target is run as below, from the top of the repository.

.. code-block:: sh

   make views

The settings of the target are listed below.

==============  ===========  =================================================
Variable        Default      Effect
==============  ===========  =================================================
``THREADS``     2            threads of each openroad session
``PARASITICS``  ``extract``  ``global_route`` estimates the SPEF from global
                             routes, for a database without detailed wires
``BUILD``       build/flow   folder of the final database and of the views
==============  ===========  =================================================

A SPEF from global routes, and both models built on it, are estimates and
are never handed off. The target prints ``VIEWS PASS`` when every view is
present and not empty, and ``VIEWS FAIL`` with the cause otherwise. The
logs are ``views.log``, ``timing_model_SS.log`` and ``timing_model_FF.log``
under ``logs/`` in the build folder.
