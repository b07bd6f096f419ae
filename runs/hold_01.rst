..
   ----------------------------------------------------------------------------
   hold_01.rst : hold margin for paths from input ports
   ----------------------------------------------------------------------------

====================================================
Run hold_01: Hold Margin for Paths from Input Ports
====================================================

1 Why
=====

Hold at FF has missed on one path from an input port in three sign-off
runs: ``scan_in[14]`` to the SI of
``u_extender/u_used_mask/g_row[19].row[24]$_SDFF_PP0_`` at -5.2 ps
(signoff_03), -2.5 ps (signoff_05) and -1.6 ps (route_09, pending row
mtr:slack). The global-route stage repairs hold with a 10 ps margin, so
such a path loses 11.6 to 15 ps between that stage and sign-off. A path
from a port launches at the port's own input delay and gains nothing when
the capture clock moves, and the scan-in ports lie far from their chains'
first registers (scan_01: 27 of the 32 port links are over 40 um), so the
estimate of a long wire at a fast corner decides the slack. The eco
stage's FF session had taken this endpoint to 0.0 ps with its clock-cell
swaps, and sign-off's extraction read -1.6 ps.

Raising the whole stage's margin was tried before: 16 ps did not converge
(grt_05, over 3,400 buffers in 40 minutes). The step here raises the
margin only for the register pins that an input port reaches.

2 The step
==========

flow/port_hold.tcl, sourced by flow/global_route.tcl after its hold
repair, finds every register pin whose worst hold path from an input port
(``find_timing_paths -from [all_inputs -no_clocks] -path_delay min``) is
under 25 ps, and adds BUFx2 buffers at the driver of the pin's net, one a
pin a round, with the placement estimate made again before each round,
until the pin's own worst hold slack from any start point reaches 25 ps.
A pin stops short at four buffers or when its setup slack is under 20 ps,
and is then written to the stage's record. The stage's next detailed
placement legalizes the buffers and its incremental global route routes
them.

3 Trial on cts_08's database
============================

The step was run on a copy of cts_08's tree-stage database (its
``5_cts_shift.odb``, the global-route stage's input) with the functional
SDC and placement parasitics, in a scratch session (4 threads, 2 min 54 s
in all, 105 s for the step)::

  source flow/setup.tcl; source flow/scenes.tcl; load_scenes
  read_db <copy>/5_cts_shift.odb; source $platform/setRC.tcl
  set_wire_rc -clock -layer M5; set ::clock_tree_built 1
  read_constraints $func_sdc; estimate_parasitics -placement
  source flow/port_hold.tcl

========================================  ==============================
register pins under 25 ps from a port     97 (82 D pins, 15 scan-in SI)
worst of them before                      3.8 ps
buffers                                   210 (1 on 5 pins, 2 on 71,
                                          3 on 21)
worst hold of them after                  25.0 ps
worst setup of them after (SS)            25.0 ps (u_front.u_ingest
                                          word_data[7])
pins left short                           0
scan_in[14] to row[24] SI                 12.1 ps, 1 buffer, 30.1 ps
                                          (setup 222.4 ps)
========================================  ==============================

The 82 D pins are the AHB bridge's write data (32) and phase registers
(9), the ingest unit's word data (32) and its eight control registers, and
the link's credit register. The ingest unit's word data keep the least
setup after the buffers, 25.0 to 28.7 ps on placement parasitics.

Three faults were found on the way and fixed before the step was
committed:

- With ``-unique_paths_to_endpoint``, ``find_timing_paths`` from all the
  input ports returned 10 of the 97 pins, and none of the scan-in pins.
  The option is left out.
- The database's ``findITerm`` splits a name at its first '/', and
  register names such as ``u_extender/u_used_mask/...`` hold '/', so those
  pins were taken for output ports and skipped. Each pin is now found
  from its instance.
- Buffers placed at the pin, with no new estimate between them, took
  scan_in[14]'s pin from 12.1 to 6.3 ps with four buffers: the pin's net
  is a 21 fF wire with 103 ps of slew at SI, and a buffer at the pin only
  sharpened the slew there. At the driver, with the estimate made again,
  one buffer took it to 30.1 ps.

4 What was not run
==================

The step has not been run through a global route, a detailed route or
sign-off in this record: its first whole run is the release run of
Release 1.1 (release_03), whose record gives the step's figures at the
global-route stage and sign-off's hold at FF.
