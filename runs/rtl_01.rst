..
   ----------------------------------------------------------------------------
   rtl_01.rst : register names lost in the memory pass
   ----------------------------------------------------------------------------

===========================================
Run rtl_01: Register Names Across Synthesis
===========================================

1 Failure
=========

The sign-off ``rtl`` check on the global-route database of run cts_02
(``signoff run signoff/mtr.toml --only rtl -D database=...``) reported the
lines below::

  fail registers: 214 of 24612 registers' next states differ from the RTL:
       u_extender.e2_used[0], u_extender.e2_used[10], ... and 209 more
  note: 16 registers of the RTL have no partner: u_extender.step_target[7][4], ...
  note: 85 registers of the final netlist have no partner:
       u_extender.g_group[0].u_lane_group.best_dx[12], ...

On the same database the ``equiv`` check passed, and in ``gatesim`` every
bench run passed on the synthesized and the global-route netlist from all
four starts. The difference therefore lay between the RTL and the
synthesized netlist, or in the way the check paired their registers.

2 Cause
=======

``step_target`` in ``rtl/mtr_extender.sv`` (line 277) is an unpacked array
``[1:7]`` of 6-bit stage registers, shifted one stage per cycle (lines 303
and 308). The slang frontend reads every such array as a memory. The memory
pass of synthesis joined pairs of neighbouring words into one 12-bit word,
and ``memory_map`` then named each flop after its wide word. The netlist
names and the RTL registers they hold are listed below.

======================================  ===========================
Netlist flops                           RTL register
======================================  ===========================
``step_target[0][11:6]``                ``step_target[1]``
``step_target[1][5:0]``, ``[1][11:6]``  ``step_target[2]``, ``[3]``
``step_target[2][5:0]``, ``[2][11:6]``  ``step_target[4]``, ``[5]``
``step_target[3][5:0]``, ``[3][11:6]``  ``step_target[6]``, ``[7]``
======================================  ===========================

The netlist itself is correct. Its ``step_target[0][6]`` takes
``read_address[0]``, which is ``slot_target[0]``, and the used mask reads
its row at ``step_target[0][10:6]`` and checks it at
``step_target[3][4:0]``, as lines 332 and 334 of the RTL do with
``step_target[1]`` and ``step_target[6]``. The check pairs registers by name
first, so it compared the RTL's ``step_target[1]`` with the netlist's
``step_target[1][5:0]``, which holds ``step_target[2]``. The mask rows read
at E1 (``e2_used``) and E6 (``e7_row``), the window, the depth lookups and
the E8 operands all depend on these words, which gives the 214 registers.
The arrays ``step_x`` and ``step_y`` were widened too, into one 84-bit word,
but no RTL register shares those names, so they were paired by structure
and passed.

No setting of the check fits. Nothing was retimed or inserted, and only the
names of 42 flops changed.

3 Fix
=====

``flow/synth_arrays.tcl`` runs in the read step of the synthesis
(``SYNTH_CANONICALIZE_TCL``). It maps the register arrays of
``mtr_extender``, ``mtr_banks`` and ``mtr_event_queue`` to flops word by
word before the memory pass can widen them, so every flop keeps its
element's name. The two other modules are included because the memory pass
also copies their registered read addresses into three unnamed flops, which
the check must then pair by structure. Two of them (``_4470_`` and
``_4471_``) take the same inputs as ``u_fitter.u_event_queue.read_pointer``,
and the third stays unless the bank arrays are mapped as well.

The synthesis was repeated in a scratch folder for each variant below,
with the project's options and one thread. No later stage was run.

==================================  =======  =======  =========  ======  =====================
Variant                             Cells    Counted  Area um2   Flops   rtl check
==================================  =======  =======  =========  ======  =====================
Base (``flow/config.mk``)           180,580  171,334  30,478.4   24,307  214 differ (cts_02)
slang ``--no-implicit-memories``    169,611  160,120  29,151.4   23,994  97 differ
Extender arrays mapped early        180,584  171,336  30,464.7   24,307  12,033 differ
Arrays of all modules mapped early  181,471  172,173  30,535.7   24,304  pass
Arrays of three modules (taken)     180,575  171,314  30,486.7   24,304  pass
==================================  =======  =======  =========  ======  =====================

"Counted" leaves out buffers and ties. The base netlist of the scratch run
equals ``build/flow/1_synth.v`` byte for byte. The slang option flattens
each array into one vector with its own numbering, so ``step_valid``,
``step_missed`` and the event queue's ``order`` and ``overflow`` collided
by name instead. The extender-only variant left the unnamed copies in the
event queue, and the check's result on it was not traced further. Mapping
every module's arrays adds 888 cells to the seed queue, whose two counters
are better left to the memory pass.

The ``rtl`` check on the synthesis database of the taken variant ended as
below. The only failing item is the pending row, which no longer has a
failure under it::

  registers pass 24332 of 24611 registers' next states proved equal to the RTL
  random    pass 0 differences from the RTL in 64 random runs of 20000 cycles
  macros    pass 1210 of 1210 macro inputs proved equal to the RTL
  note: not a full proof: 279 of 74355 compare points rest on 20000 random
        cycles (u_ahb.bridge_word[9], u_ahb.phase_word[9], ...)

4 Not checked
=============

The back end was not rerun, so the check has not yet seen a placed or
routed database of the new netlist, and the bench was not rerun on it. The
279 points that rest on random runs are the fitter's product rows and three
AHB words, as before. Eight RTL registers have no partner, the low bits of
carry-save sums whose carry bits are constant zero, which synthesis
removes. Bit 12 of the lane offsets (64 flops) and of each group's best
offset (8 flops) feeds nothing beyond the extender's four-to-one select,
because only bits 11 to 0 of ``e7_dx`` and ``e7_dy`` are used. These 72
flops are in every variant.
