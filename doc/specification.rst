..
   ----------------------------------------------------------------------------
   specification.rst : functional and physical specification of mtr
   ----------------------------------------------------------------------------

=====================================
MTR MIP-Track Rejector: Specification
=====================================

1 Overview
==========

The rejector finds straight minimum-ionizing tracks among the isolated hits of
one calorimeter event and returns one result word per event. It is a flat
ASAP7 block (top module ``mtr``) of about 180,000 standard cells and six SRAM
macros, closed at 1.125 GHz on ``core_clk``. The planned size was first an
estimate of 50,000 cells; it was corrected to 180,000 after the first
synthesis at 32 hit slots a layer gave 180,569 cells (section 11). Hits enter on the west edge,
results leave on the east edge, and the AHB-Lite configuration port is on the
north edge.

An event passes through four units in order. Ingest looks up each hit's
coordinates, tests isolation and builds one hit word per layer in the
hit-list memory. The seeder pairs each isolated hit with the hits of the layer
before it. The extender follows up to ten candidates at a time through the
stored layers. The fitter keeps least-squares sums per candidate, makes an
exact accept test and sends the result. The hit list has two banks, so the
extension of one event overlaps the ingest of the next.

Ports and registers are specified in the Interface document. The reference
model (``model/mtr_model.py``) implements sections 3 to 6 bit for bit.

2 Number formats
================

The formats below are used throughout.

=================  ======  ==========================================
Quantity           Bits    Format
=================  ======  ==========================================
Coordinate x, y    12      two's complement, 0.25 mm per unit
Depth z            12      unsigned, 0.25 mm per unit
Slope              16      two's complement, 13 fraction bits
Reciprocal         16      unsigned, 16 fraction bits (1/dz)
Window, radius     12      unsigned, 0.25 mm per unit
Energy             18      unsigned
=================  ======  ==========================================

Rounding to nearest with ties up means ``floor(v + 1/2)``. For a product
``p`` that carries ``f`` fraction bits this is ``(p + 2^(f-1)) >>> f`` with an
arithmetic shift. Saturation clips to the most negative and most positive
values of the target width.

3 Ingest
========

3.1 Event framing
-----------------

An event is two header words followed by 0 to 1,024 hit words in
non-decreasing layer order. A transfer happens in each ``core_clk`` cycle in
which ``hit_valid`` and ``hit_ready`` are both high.

=========  ===============================================================
Word       Fields of ``hit_data``
=========  ===============================================================
Header 0   tag [31:24], x0 [23:12], y0 [11:0]
Header 1   slope_x [31:16], slope_y [15:0]
Hit        layer [31:27], cell [26:18], energy [17:0]
=========  ===============================================================

A word with ``hit_sop`` high that arrives outside an event starts an event
and is its header 0. The next word is header 1 and the words after it are
hits. The word with ``hit_eop`` high is the last word of the event. When
``hit_eop`` is high on header 0 or header 1, the event has no hits, and a
missing header 1 gives both slopes the value 0. Inside an event ``hit_sop`` is
ignored. Outside an event, a word with ``hit_sop`` low is accepted and
discarded, and counts in DISCARDED. This resynchronizes ingest after a core
reset that leaves the hit source in the middle of an event.

Every event returns exactly one result word, including events with no hits.

3.2 Hit tests
-------------

Each hit word counts in HITS and is tested in the order below. ``last`` is
the layer of the previous hit of the event that passed the order test, and is
0 at the start of each event.

1. Order. A hit with ``layer < last`` is dropped, counts in ORDER_ERRORS and
   sets the event's order flag. Otherwise ``last`` takes its layer.
2. Noise. A hit with ``energy < NOISE_THRESHOLD`` is dropped and counts in
   NOISE_DROPS.
3. Isolation. The hit's coordinates are read from the geometry memory of its
   layer's parity (section 3.3). The electron's projected position at the
   layer depth ``z = DEPTH[layer]`` is

   ``px = x0 + ((slope_x * z + 2^12) >>> 13)`` and
   ``py = y0 + ((slope_y * z + 2^12) >>> 13)``,

   computed exactly without saturation. With ``dx = x - px`` and
   ``dy = y - py``, the hit is isolated when
   ``dx^2 + dy^2 > RADIUS[layer]^2``. Isolated hits count in ISOLATED,
   including those that a full staging word drops later. Other hits are
   dropped.

3.3 Geometry memories
---------------------

Two 256 x 64 memories hold the cell coordinates, one for even layers and one
for odd layers. A hit reads word ``cell[8:1]`` of the memory selected by
``layer[0]``. ``cell[0]`` selects entry ``[31:0]`` (0) or ``[63:32]`` (1).
Each 32-bit entry holds x in bits [23:12] and y in bits [11:0]. Bits [31:24]
are ignored. The memories are written from the AHB port (Interface, section
4.2) and are not cleared by reset.

3.4 Layer staging and hit-list write
------------------------------------

Each isolated hit takes the next free slot of the staging word, starting at
slot 0. A slot is 32 bits: valid in bit 31, x in bits [23:12], y in bits
[11:0] and zeros elsewhere. An isolated hit that finds all 32 slots of its
layer taken is dropped, counts in SLOT_OVERFLOWS and sets the event's
overflow flag.

The staging word is written to the hit-list memory at address
``{bank, layer}`` in one cycle, when an isolated hit of another layer arrives
(the new hit then goes to slot 0 of an empty word) and when the event ends.
An empty staging word is never written. Each write sets the layer's bit in
the bank's 32-bit layer-present mask, which is cleared when the bank's event
starts. A layer whose bit is clear is treated as empty by the extender, so a
stale word left by an earlier event is never used.

Each write takes the single port of the hit-list macros and raises the global
stall for that cycle (section 5).

3.5 Banks and back-pressure
---------------------------

Events use the two banks in turn, starting with bank 0 after reset. A bank is
busy from the start of its event until its extension has ended and its entry
has been accepted by the event queue (section 6.3). ``hit_ready`` is registered and
stays high inside an event. Each word is classified in the cycle in which it
transfers, so no word is ever held inside the block. Between events it is low while the bank that the next event
needs is busy or while ENABLE is clear, from the cycle after the word with
``hit_eop``, and it rises one cycle after the bank is freed or ENABLE is set, so ingest never stops inside an
event and never leaves a geometry read in flight. Clearing ENABLE therefore
stops ingest at the next event boundary, and the events in flight finish.

4 Seeder
========

The seeder compares each isolated hit ``h`` that took a staging slot in
layer ``L`` with the valid hits ``p`` of layer ``L - 1`` of the same event.
If the previous staged layer of the event is not ``L - 1``, ``h`` has no
partner. With ``dx = x_h - x_p`` and ``dy = y_h - y_p`` (13 bits), ``p`` is
inside the seed window when ``|dx| <= SEED_WINDOW[L]`` and
``|dy| <= SEED_WINDOW[L]``. The partner is the hit inside the window with the
smallest ``|dx| + |dy|``, and the lowest slot on a tie.

Each stored hit carries a seeded mark. A hit whose partner is marked is
marked and forms no seed, so one straight track forms one seed and not one at
every layer pair. A hit whose partner is unmarked is marked and forms a seed.
A hit without a partner forms no seed. It is marked when any marked hit ``q``
of layer ``L - 2`` of the same event, in any slot, lies inside twice the seed
window, ``|x_h - x_q| <= 2 * SEED_WINDOW[L]`` and
``|y_h - y_q| <= 2 * SEED_WINDOW[L]``, and is left unmarked otherwise.
This holds whether layer ``L - 1`` is absent or only has no hit inside the
window. The mark therefore crosses one missed layer, which the extender
tolerates (section 5.2), and a track with such a gap forms one seed. The
first 16 seeds of an event are queued and count in SEEDS. Later ones count in
SEED_OVERFLOWS and set the event's overflow flag.

A seed holds its base hit ``h`` (layer ``L``, ``x1``, ``y1``), its first hit
``p`` (layer ``L - 1``, ``x0``, ``y0``) and the slopes

``slope_x = sat16((dx * RECIPROCAL[L] + 2^2) >>> 3)``, and likewise for y.

Note that the mark crosses one missed layer and no more. After two missed
layers in a row the first candidate has ended (section 5.2), and the track
forms a new seed after the gap. A track whose first hit lies inside the
doubled window of a marked hit two layers back takes the mark and forms no
seed of its own.

5 Extender
==========

5.1 Rotation and candidates
---------------------------

The extender holds ten candidate slots and serves them in a fixed rotation,
one rotation position per cycle in which the stall is low, so each slot
issues one step every ten positions. A position whose slot holds no
candidate issues an empty step. All distances below are counted in rotation
positions, empty ones included, and are therefore independent of stalls.

A candidate holds its base hit (layer ``b``, ``xb``, ``yb``), its seed
slopes, a miss flag ``m`` and a target layer ``t``. A seed loads as
``b = L``, ``xb = x1``, ``yb = y1``, ``m = 0`` and ``t = L + 1``.

5.2 One step
------------

The step of a candidate at position ``n`` works on layer ``t``.

1. Prediction, with ``dz = DEPTH[t] - DEPTH[b]`` (13 bits, signed):
   ``qx = sat12(xb + ((slope_x * dz + 2^12) >>> 13))``, and likewise ``qy``.
   If ``t`` is above 31, the step reads nothing and the candidate ends.
2. Read. The step reads the layer word ``{bank, t}``. If layer ``t`` is not
   present in the bank, every slot is taken as invalid.
3. Select. A slot ``j`` qualifies when it is valid, is not marked used in the
   mask as seen at E1 (claims of steps issued at positions ``n - 8`` and
   earlier), and ``|x_j - qx| <= EXTEND_WINDOW[t]`` and
   ``|y_j - qy| <= EXTEND_WINDOW[t]``. The winner is the qualifying slot with
   the smallest ``|x_j - qx| + |y_j - qy|``, and the lowest slot on a tie.
4. Claim check. If the winner was claimed by a step issued at positions
   ``n - 7`` to ``n - 1``, the step is blocked: it claims nothing, counts no
   miss and leaves the candidate unchanged, so its next step repeats layer
   ``t`` with the same prediction.
5. Commit. A winner that is not blocked is marked used, is added to the
   candidate's fit sums, and becomes the base: ``b = t``, ``xb = x_j``,
   ``yb = y_j``, ``m = 0``, ``t = t + 1``. A step without a winner is a miss:
   if ``m`` is 1 the candidate ends, otherwise ``m = 1`` and ``t = t + 1``.
6. End. A candidate also ends when ``t`` is above 31 after a commit or a
   miss. Its sums then move to the fit queue.

Only committed winners are marked used. The two seed hits of a candidate
are not, so another candidate can take them.

A step that ends its candidate frees the slot. A free slot, whether it was
freed by this step or was already empty, takes the next queued seed of the
extending event at this position, and the seed's first step is issued ten
positions later. Seeds are taken in the order in which they were queued.

5.3 Claim rule and step distances
---------------------------------

The stage plan of section 9.2 fixes the distances. A claim is committed at
E8 and is in the used mask from the next cycle. A step issued at position
``n`` reads its used-mask row at E1 and therefore sees only the claims of
steps issued at ``n - 8`` or earlier. At E7 it checks its winner against the
live mask (claims of steps up to ``n - 2``) and against the claim in E8 in the
same cycle (the step of ``n - 1``), so the check sees every older claim. Two
candidates that want the same hit one to seven positions apart therefore
give it to the older one, and the younger one repeats its layer. Eight or
more positions apart, the younger one never sees the hit and takes its next
best.

5.4 Events
----------

The extension of an event starts when its last layer word has been written,
the extender has finished the previous event and the event queue can take an
entry (section 6.3). The event's seeds then enter the free slots at
consecutive positions. The extension ends at the E8 of the step that ends
the event's last candidate, when the seed queue is empty. An event without
seeds ends its extension in its first cycle without stall. The used mask is
then cleared and the bank is released, so the mask always belongs to one
event and the first seed of the next event sees an empty mask.

6 Fitter and results
====================

6.1 Fit sums
------------

Each candidate keeps ``n``, ``Sz``, ``Szz``, ``Sx``, ``Sxz``, ``Sxx``, ``Sy``,
``Syz`` and ``Syy`` over its hits: the two seed hits (at depths
``DEPTH[L - 1]`` and ``DEPTH[L]``) and every committed hit. All sums are
exact integers.

6.2 Accept test
---------------

For each view, with the x view shown,

``D = n * Szz - Sz^2`` and
``Qx = D * Sxx - (Sx^2 * Szz - 2 * Sx * Sz * Sxz + n * Sxz^2)``.

A candidate is accepted when ``n >= MIN_HITS`` and
``Qx + Qy <= FIT_THRESHOLD * (n - 2) * D``. ``Q / D`` is the residual sum of
squares of the straight-line fit in that view, so FIT_THRESHOLD bounds the
summed residuals of both views per ``n - 2``, which is twice the chi-square
per degree of freedom of the two-view fit, in units of (0.25 mm)^2 and
without a divider. With ``n`` up to 32 and ``z`` up to 4,095,
``D`` is below 2^34 and every product is below 2^63.

The fitter evaluates the test as one sum of 13 products on a shared 36 x 36
carry-save multiplier with a 72-bit accumulator,

``E = Hx * Sxz + Hy * Syz - G * Szz + D * K``, with
``Hx = 2 * Sx * Sz - n * Sxz``, ``G = Sx^2 + Sy^2`` and
``K = Sxx + Syy - FIT_THRESHOLD * (n - 2)``,

and accepts when ``n >= MIN_HITS`` and ``E <= 0``. ``E`` equals
``Qx + Qy - FIT_THRESHOLD * (n - 2) * D`` exactly, and every product stays
below 2^63. A candidate takes 15 issue cycles, so ten queued candidates drain
in about 160 cycles. A candidate is taken at the earliest in the cycle after
it reaches the head of the fit queue. Only ``Sxx + Syy`` enters the test, so the hardware keeps
that sum in place of the two.

6.3 Event queue and result word
-------------------------------

When an event's extension starts, an entry (tag, order flag, overflow flag,
number of queued seeds) enters a four-entry event queue. Candidates leave the
extender in the order in which they end, and all candidates of an event end
before the next event's first seed is loaded, so the fit queue holds them in
event order. The fitter fits the head event's candidates in queue order,
counts the accepted ones and then forms its result word.

==========  =====  ===================================================
Field       Bits   Value
==========  =====  ===================================================
tag         15:8   tag of header 0
veto        7      accepted count >= VETO_THRESHOLD
overflow    6      a slot or seed overflow happened in the event
order       5      an order error happened in the event
count       4:0    accepted tracks, 0 to 16
==========  =====  ===================================================

An event without seeds gets its result as soon as it reaches the head of the
event queue. Results leave in event order.

6.4 Result link
---------------

The sender holds four credits after reset and spends one per word.
``res_valid`` is high for one cycle per word, with ``res_data``. Each cycle in
which ``res_credit`` is high returns one credit. ``res_credit`` is registered
at the pin, so a credit returned in cycle c can be spent in cycle c + 2 at
the earliest. Words leave at most every second cycle. The
receiver returns at most as many credits as it received words. Each sent
result counts in RESULTS (not a register; see EVENTS), adds its count to
TRACKS and, with the veto set, counts in VETOES.

7 Global stall
==============

The stall holds the candidate side: the rotation, the candidate slots, the E0
to E9 registers, the used mask, the fit-sum accumulators and the write port of
the fit queue. It is raised

* in the cycle in which a staging word is written to the hit-list memory,
* in the cycle after one in which the fit queue became full, and while it
  stays full,
* in the cycle after one in which a finished result waited for a credit, and
  while it waits.

Each condition is known one cycle ahead, so the stall is a registered signal,
copied in one register per region. The read side of the fit queue, the
accept test, the event queue, the result register, the credit counter and the
``res_credit`` register are never held, so every condition that raises the
stall can clear, and a credit that returns during a stall is counted.

The macro output cannot be held. A one-entry skid register beside the read
register keeps the word that the macros delivered in the first cycle of a
stall, and the read register loads from it in the first cycle after the
stall, so a hit-list write costs the extender exactly one cycle.

In the sustained workload the stall share of the extender's busy cycles is
the share of hit-list writes, 32 in an event of 1,026 words (about 3.1%).
The bench measures it (section 10).

8 Resets
========

Both resets are active low and asynchronous at the pin. Each is synchronized
by two flops in its own domain, and every other flop has a synchronous reset
or none.

=============  ===============  =============================================
Reset          Minimum length   Effect
=============  ===============  =============================================
core_rst_n     16 core_clk      clears the configuration, counters, events in
                                flight, credits and the used mask
fab_rst_n      4 fab_clk        clears the AHB slave; the core domain runs on
                                with its configuration
=============  ===============  =============================================

The synchronized core reset gates ``hit_ready`` and ``res_valid`` directly.
After ``core_rst_n`` falls, the core domain is in reset from the second or
third ``core_clk`` rising edge, and ``hit_ready`` and ``res_valid`` are low
from then on. A word accepted in the cycles between the pin and that edge is
lost with the reset. After ``core_rst_n`` rises, the core leaves reset two or
three edges later with ENABLE clear, so ``hit_ready`` stays low until ENABLE
is written. Because the credits are cleared, the receiver of the result link
must be reset with the core domain.

The core reset lasts more than five ``fab_clk`` periods, so the AHB side
always sees it. A fab reset of the minimum length covers the time the core
needs to capture a request that the reset cuts short, so the core never sees a
changing address or data word. The AHB behaviour around both resets is
given in the Interface document, section 5.

9 Implementation
================

9.1 Units
---------

=====================  ===================================================
Module                 Work
=====================  ===================================================
mtr_front              skid buffer, framing, geometry read, projection,
                       isolation, staging, seeder, seed queue, banks
mtr_hit_list           four hit-list macros, port select, address, read
                       and skid registers
mtr_extender           rotation, candidate slots, prediction, 32 lanes,
                       nearest select, used mask
mtr_fitter             fit sums, fit queue, event queue, accept test,
                       result link
mtr_stall              registered stall and its copies
mtr_config             core side of the bridge, configuration, counters
mtr_ahb_slave          AHB-Lite slave and fab side of the bridge
=====================  ===================================================

Memories, clock gates and synchronizers sit behind the wrappers
mtr_hit_ram, mtr_geom_ram, mtr_clock_gate, mtr_sync and mtr_reset_sync.

9.2 Extender pipeline
---------------------

The loop from one prediction of a candidate to the next takes exactly ten
cycles, one per stage. Every stage is registered at its end.

=====  =========================================================
Stage  Work
=====  =========================================================
E0     slot read, target layer, hit-list address register
E1     macro access; used-mask row read
E2     read word into the read register beside the macro pins
E3     lanes: dx, dy, absolute values
E4     lanes: window test, distance, valid and unused qualification
E5     nearest select, 32 to 4, inside each macro's eight lanes
E6     nearest select, 4 to 1, with the winner's slot and coordinates
E7     claim check: mask row read at E6, claims in E8 and E9
E8     commit: used bit, slot update, fit sums; prediction, first stage
E9     prediction, second stage, rounding, saturation, slot write
=====  =========================================================

The E7 check reads the winner's mask row in E6 and compares the winner with
the claims that are in E8 and E9 during E7. This sees the same claims as a
read of the live mask in E7 and keeps the mask read out of the E7 compare.

9.3 Unit interfaces
-------------------

The signals between units are those of ``rtl/mtr.sv``. Their rules are
listed below.

=====================  =======================================================
Signal group           Rule
=====================  =======================================================
list_write_next        high in the cycle before each hit-list write
list_write, address,   the write cycle; address ``{bank, layer}``
data
event_ready            a bank has finished ingest and waits for extension;
                       event_bank, event_tag, flags, event_seeds and
                       event_layers describe it and are stable while high
event_start            one-cycle pulse from the extender when it takes the
                       event; the fitter pushes the event queue entry and the
                       front stops presenting the bank
event_done             one-cycle pulse when the extension has ended and the
                       used mask is clear; the front frees the bank
seed_valid, seed_*     head of the extending bank's seed queue;
                       seed_pop takes it in the same cycle
read_valid, address    E0 outputs of the extender, registered in the hit list
read_data              the read register, valid at E3 of the step
fit_*                  one E8 commit per cycle in which the stall is low:
                       ``fit_load`` starts slot ``fit_slot`` from the two seed
                       hits, ``fit_hit`` adds one hit, ``fit_end`` moves the
                       slot's sums (after this cycle's hit) to the fit queue;
                       an end and a load of one slot in one cycle refer to
                       the old and the new candidate
fitq_full_next         the fit queue will be full in the next cycle
credit_wait            a result waits for a credit
=====================  =======================================================

10 Verification
===============

The Python reference model gives each event's result word and the counters.
A committed generator writes the bench's cases to ``tests/cases``. The
self-checking top-level testbench drives the ports only. Its workload run
sends back-to-back worst-case events (1,024 isolated hits in 32 layers of 32,
forming 16 seeds) and prints ``FIGURE event_interval_cycles`` and
``FIGURE extender_stall_pct``, which the specification holds to 1,100 cycles
and under 4%.

11 Floorplan and clocking
=========================

11.1 Outline
------------

The outline is derived from the synthesized cell area, with the scan flops'
extra area and the tap cells, at a starting utilization of 53% of the core.
The core keeps a 3:2 ratio with the long edges north and south. The figures
below are those of run place_04 (runs/).

=============================  ===================
Item                           Value
=============================  ===================
Die                            309.42 x 206.28 um
Core                           305.10 x 201.96 um
Core area                      61,618 um2
Standard-cell area (placed)    24,999 um2
Macro area                     7,629 um2
Utilization, start and placed  53.2% and 53.0%
=============================  ===================

Note that the cell area is about three times the plan's early estimate of
8,300 um2, so the outline is larger than planned at the same utilization.

The RTL is frozen at commit 785633c, and the outline with it. The die is
309.42 x 206.28 um (63,827 um2) and the core 305.10 x 201.96 um (61,618
um2), the size that gives 53% utilization at the start. A later RTL change
needs a reason from a report, a review or a failing test.

The mark that crosses one missed layer (section 4) was added to the seeder
after the freeze, because review finding C1 of the Design Review was still
open. A straight track with one missed layer formed a second seed after the
gap, and its two candidates competed for the same hits. The seeder keeps the
layer word before the previous one and compares every slot of it, in 32
window compares.

That search of every slot was made as ECO c1 on Release 1.1, because a new
floorplan of the changed RTL would start at 54.63% utilization against the
frozen outline's 53.0 +/- 0.5%. The ECO keeps Release 1.1's floorplan,
adds the new registers and their logic to its placed design, spreads that
placement again from where it stands, and runs the frozen tree, route and
repair stages. The start utilization therefore stays that of the frozen
floorplan (53.37%).

11.2 Macros and regions
-----------------------

The four hit-list macros stand in two columns of two near the middle of the
die, with a channel of 60.5 um between the columns. The west pair is
mirrored (MY) and the east pair is not, so all four pin edges face the
channel. The channel holds the hit-list address, read and skid registers, the
lanes and the selects. The floorplan check holds the cell density of the channel
at or below 55%, which leaves room for the hold buffers on the macro inputs
(49.2% in run place_04). The two geometry macros are mirrored at the west edge
with their pins facing east, on either side of the hit pins. Every macro has
a 2.16 um halo, and a soft blockage of 5.16 um keeps each pin edge clear for
routing. Ingest, the seeder and the seed queue fill the west region, the
candidate slots, prediction and fitter the east region, and the AHB slave
and configuration registers the north side. The registers of every port are
placed beside their pins.

=======================  ================  ============  =================
Instance                 Macro             Orientation   Lower left (um)
=======================  ================  ============  =================
hit-list 0               fakeram7_64x256   MY            91.15, 103.68
hit-list 1               fakeram7_64x256   MY            91.15, 56.16
hit-list 2               fakeram7_64x256   R0            184.90, 103.68
hit-list 3               fakeram7_64x256   R0            184.90, 56.16
geometry even            fakeram_256x64    MY            2.16, 123.12
geometry odd             fakeram_256x64    MY            2.16, 41.04
=======================  ================  ============  =================

11.3 Clocks
-----------

``core_clk`` enters at the middle of the south edge and ``fab_clk`` on the
north edge beside the AHB pins. Port budgets count from the mean clock
arrival at the registers, and every port register is placed at its pin, so
the outputs of 578 ps and 400 ps of outside delay keep 284 ps and 462 ps for
clock-to-output and the output buffer.

``core_clk`` reaches every flop through the same nine cells, so that no
flop's arrival depends on the depth of its clock gate's subtree. The levels
are listed below.

=====  ==============  ==========================================================
Level  Cell            Drives
=====  ==============  ==========================================================
0      root buffer     at the clock pin, the trunk to the die centre
1-5    H-tree buffers  two children each, at 77.4, 51.6, 38.7, 25.8 and 19.3 um,
                       to the centres of an 8 x 4 grid of tiles (38.7 x 51.6 um)
6      tap buffer      the branch buffers of its tile, up to 40 fF a tap
7      branch buffer   up to 16 leaf drivers within 40 um, up to 40 fF
8      leaf driver     up to 24 flops within 30 um: a clone of their clock gate,
                       or a buffer for free flops and for each SRAM clock pin
=====  ==============  ==========================================================

The flops of each clock gate are split by location into clusters. The gate
keeps one cluster, and every other cluster gets a clone on the same enable
and test enable nets at its centre, so each gate or clone drives its flops
directly. A cluster of fewer than four flops joins a neighbour of the same
gate within 40 um, since a clone's clock pin toggles in every cycle. Free
flops are clustered in the same way under buffers, and each SRAM clock pin
gets a buffer of its own 2 um outside its pin edge, so the macros are
clocked at the depth of the flops that capture their outputs. A heavy tile
gets several taps at its centre on the same arm of the H-tree. A node that
falls on a macro, its halo or the soft blockage in front of its pin edge
moves to the nearest free side. The trunk and tap nets carry a
non-default rule of double spacing on M4 to M7.

Each tap, branch buffer and leaf driver is sized from its estimated load to
one delay at SS (35 ps for leaf drivers, 40 ps above them), among the cells
whose output slew at that load stays within 50 ps at SS, because a slow
cell with a sharp target would meet the delay with a slow edge. A balance
step then reads each flop's arrival at SS on placement parasitics and
resizes taps, branches and leaf drivers, in that order, towards the median.
The gates' enable nets now reach their clones across the gate's flops and
are buffered by design repair after the tree. The tree builder builds the
``fab_clk`` tree alone from a BUFx12 root, since its 94 flops lie in one
strip along the north edge. The constraints are read again once the trees
are built, so the port budgets count from the built clocks.

The project's clock check holds the limits below, at SS on the extracted
layout. A tenth of the period is the skew that the loop's stage budgets
can carry, and beyond 600 ps of unshared tree the 5% derate alone costs
30 ps a path.

=================================  ============
Item                               Limit
=================================  ============
core_clk register skew at SS       89 ps
core_clk insertion delay at SS     600 ps
fab_clk register skew, any corner  100 ps
=================================  ============

11.4 Scan
---------

Every flop is swapped for a scan flop after the floorplan, and sixteen chains
are stitched after placement. Each chain takes a strip of the core from west
to east, and inside it the flops are grouped by the clock net that they sit
on (a gate's output or the root) and ordered by location within each group,
so that a shift path stays inside one branch of the tree. Chains 0 to 14
share the ``core_clk`` flops, and chain 15 holds the 94 ``fab_clk`` flops.
No chain ends on the first stage of a synchronizer. ECO c1 added 812
``core_clk`` flops to the placed design, and each joined the chain of its
nearest ``core_clk`` flop, just ahead of it. The chains of Release 1.2 are
therefore 1,625 to 1,844 flops long (25,196 ``core_clk`` flops), where
Release 1.1's were of equal count.

11.5 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9
mesh. M2 joins M5 through via stacks. The M7 straps carry both supplies,
0.544 um wide at a 10.8 um pitch, and join M6 to M8, and M7 carries signals
between them. Each macro's M4 supply pins are strapped on M5.
