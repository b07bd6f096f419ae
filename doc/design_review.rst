..
   ----------------------------------------------------------------------------
   design_review.rst : review findings against the plan and their outcome
   ----------------------------------------------------------------------------

=====================================
MTR MIP-Track Rejector: Design Review
=====================================

1 Findings
==========

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each finding below
gives the failing case, its severity, the fix that the specification now
carries, the bench run or flow run that covers it, and its state. Bench
runs are named by their plusargs (Testbench, section 2), and flow runs by
their records in ``runs/``. Rows R1 to R11 come from the first review, C1 to
C6 from the second, D1 to D19 from the implementation runs, and K1 to K5
from the review of the core_clk tree of equal depth (Specification, section
11.3), which was read against the requirements before the tree was built.

A bench row is closed when its run passes. Every bench run named below
passed in one ``make bench`` on commit bf517bc (Testbench, section 3). A
flow row is closed when the check named beside it passed in the run named
there, and open while it has not passed or has not been run on a layout
that carries the fix.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R1
     - Sixteen seeds start at layer 1, so ten candidates end in one
       rotation. A four-entry fit queue fills and the stall share reaches
       11 to 19%.
     - serious
     - Ten-entry fit queue, one entry per slot (Specification 6.3).
     - ``test=workload`` (FIGURE extender_stall_pct 2.53) and case
       fit_burst in ``test=cases`` (run 5)
     - closed
   * - R2
     - A stall that holds the fit queue's read side or the credit counter
       deadlocks the block or loses credits.
     - serious
     - The stall holds the candidate side only (Specification 7).
     - ``test=credits`` (case fit_burst)
     - closed
   * - R3
     - Two candidates one position apart both claim one hit, and a model
       written with a blind distance of five disagrees at six and seven.
     - serious
     - E7 also checks the claim in E8; distances fixed at 8 (E1) and 1 to 7
       (E7) in Specification 5.3 and in the model.
     - case claims (distances 1, 7, 8, 9) in ``test=cases`` (run 4)
     - closed
   * - R4
     - A geometry or table write meets an ingest read or changes a running
       extension.
     - serious
     - Class T writes only while disabled and idle, else ERROR
       (Interface 4.2).
     - ``test=registers``
     - closed
   * - R5
     - A core reset of two cycles is never seen by the AHB side, which then
       waits forever.
     - serious
     - Core reset of at least 16 core_clk cycles; OKAY or ERROR, whichever
       arrives first (Interface 5).
     - ``test=ahb_reset`` (a core reset and both resets from each core
       cycle of a read and a write, transfers started in each fab cycle of
       the reset)
     - closed
   * - R6
     - The kit's model of fakeram_256x64 ORs writes into unknown memory.
     - serious
     - Own behavioural models of both macros (rtl/models).
     - ``test=registers`` (geometry loaded over its inverse) and the
       four-state simulation (passed in signoff_03)
     - closed
   * - R7
     - A 40 um macro channel starts at 61 to 72% density.
     - serious
     - 60 um channel; the floorplan check holds its density.
     - floorplan check in CI (channel density 49.2% against 55% in run
       place_04)
     - closed
   * - R8
     - The next event's seed enters while the current event still claims
       hits in the one used mask.
     - minor
     - The next event's first seed waits for the mask clear
       (Specification 5.4).
     - case empty_after_heavy in ``test=cases`` (run 5) and
       ``test=workload``
     - closed
   * - R9
     - hit_ready stays high for up to three cycles after core_rst_n falls.
     - minor
     - The synchronized reset gates hit_ready and res_valid; latency given
       in Specification 8.
     - ``test=core_reset`` and ``test=both_reset`` (link checker:
       hit_ready and res_valid low from the third edge of a core reset)
     - closed
   * - R10
     - The E7 select reads a read register that has moved on.
     - minor
     - Coordinates travel with the distances through the select tree.
     - every model comparison (``test=workload`` and the
       ``test=cases`` runs)
     - closed
   * - R11
     - Little IR margin over the macro cluster with single feed points.
     - minor
     - Feed points under 16 um pads at a 50 um pitch; wider channel.
     - sign-off ir check: 1.10% on VDD and 2.04% on VSS against 3% in
       run signoff_02, on route_03's layout
     - closed
   * - C1
     - One straight track forms a seed at every layer pair, and its
       candidates take each other's hits, so it counts ten times or not at
       all.
     - serious
     - Seeded marks: a hit whose partner is marked inherits the mark and
       forms no seed (Specification 4). A hit without a partner takes the
       mark of a marked hit in any slot of the layer two back, inside twice
       its seed window, so a track with one missed layer forms one seed.
       This was changed after the RTL freeze (Specification 11.1), and the
       search of every slot is ECO c1 on Release 1.1's placement, since a
       new floorplan of it starts at 54.63% (run carry_01).
     - cases one_track, one_track_gap, one_track_gap_low,
       one_track_gap_slots and one_track_gap_edges (run 4),
       random_1 and random_2 (runs 2 and 3), in ECO c1's patched copy;
       runs eco_c1_01 to eco_c1_05 (Release 1.2's layout is eco_c1_05's,
       runs/eco_c1_05.rst)
     - closed
   * - C2
     - Events without seeds have no place for their result and overtake or
       overwrite earlier results.
     - serious
     - Four-entry event queue; a bank stays busy until its entry is taken,
       so a full queue lowers hit_ready (Specification 3.5, 6.3).
     - case empty_after_heavy in ``test=cases`` (run 5) and
       ``test=credits``
     - closed
   * - C3
     - An AHB write addressed while the fab domain is still in reset is lost
       with OKAY.
     - serious
     - A response stage without reset ends such transfers with ERROR
       (Interface 5).
     - ``test=fab_reset`` and ``test=ahb_reset`` (transfers started in
       each fab cycle of a fab reset)
     - closed
   * - C4
     - A fab reset during a write clears address and data while the core
       still acts on the request.
     - serious
     - Bridge address, data and direction have no reset and are held until
       the acknowledge falls; minimum fab reset of 4 fab_clk cycles.
     - ``test=ahb_reset`` (fab reset in each fab cycle of a read and a
       write)
     - closed
   * - C5
     - The 311 ps result budget leaves out clock insertion delay.
     - none
     - Not a fault here: port budgets count from the mean core_clk arrival
       at the block's registers, and the chip top balances to it. An early
       branch for the result registers would break the port-register skew
       rule.
     - sign-off slack (port budgets) and clocks (port registers within
       44.45 ps of the mean arrival): credit_returned's register 0.2 ps
       outside in run signoff_02
     - open
   * - C6
     - After a core reset in mid-event, the rest of the old event is taken
       as a new event.
     - serious
     - Outside an event, words without hit_sop are discarded and counted
       (Specification 3.1).
     - ``test=core_reset`` (a reset inside an event, the rest discarded
       and counted) and case framing in ``test=cases`` (run 5)
     - closed
   * - D1
     - The plan's two-entry skid buffer on the hit port would sit empty:
       ingest classifies each word in the cycle it transfers and never
       holds one, and hit_ready falls the cycle after an eop.
     - none
     - Left out; hit_ready is registered and stays high inside an event
       (Specification 3.5).
     - every bench run (link checker: hit_ready low inside an event)
     - closed
   * - D2
     - hit_ready and res_valid are gated by the last stage of the core reset
       synchronizer, whose net reaches every core register, so the gate's
       input arrives late at the pins (res_valid +2.7 ps at placement).
     - minor
     - None in the RTL. Repair after global route meets both outputs
       (run cts_02), and the routed layout meets them too (signoff_03).
     - runs place_04 and cts_02, and sign-off slack, met in run
       signoff_03 on route_04's layout
     - closed
   * - D3
     - The reset inputs' 400 ps input delay counts from the built tree while
       their set_max_delay ignores clock latency, so the reset path fails by
       about 100 ps once the tree exists.
     - minor
     - The reset pins' input delays count from the ideal edge in function;
       in shift they are timed as ordinary tester inputs.
     - runs cts_01 and cts_02, and sign-off slack in both modes, setup
       met in run signoff_03
     - closed
   * - D4
     - Chains stitched by location join free registers to neighbours
       behind clock gates, whose clock arrives about 107 ps later, and
       hold repair stops at -67.6 ps at FF.
     - serious
     - Chains are ordered by clock branch before location
       (Specification 11.4).
     - runs cts_01 and cts_02, and the scan shift simulation (passed in
       run signoff_03)
     - closed
   * - D5
     - repair_design leaves the scan_en tree alone under case analysis, and
       after global route 77 scan enable pins break the 320 ps slew limit.
     - minor
     - The global route stage lifts the case analysis around
       repair_design.
     - run cts_02 (its global routes grt_01 and grt_02), and sign-off
       electrical, passed in run signoff_03
     - closed
   * - D6
     - The power grid joined its M5 straps to the M8 mesh by single via
       stacks, whose M6 and M7 pads took the M8 strap's height and broke the
       deck's M6 maximum width and V7 enclosure (548 markers on a trial
       GDS).
     - serious
     - M8 is reached through M7 straps, joined by via arrays at a wider
       cut pitch (flow/pdn_grid.tcl).
     - run drc_01 (no marker with the new grid), and sign-off drc in run
       signoff_02 on route_03's capped route (72 markers, none in the M6
       width or V7 enclosure rules)
     - closed
   * - D7
     - The detailed router held about 47 GB, the machine's whole memory,
       through its first iteration and then ran in swap (route_01).
     - serious
     - The route stage loads jemalloc, with which memory falls back
       between the router's batches; swap is still kept beside it.
     - runs route_01, route_02 and route_04 (peak 47.8 GB with swap in
       its first two iterations)
     - open, the peak remains
   * - D8
     - The flow repairs hold in the functional mode only, where the reset
       pins carry a hold exception. In shift they are tester inputs, and
       their synchronizers' first stages missed hold by up to 73.8 ps at
       SS (signoff_02).
     - serious
     - The global-route stage's first session (flow/shift_hold.tcl)
       reads the shift SDC, buffers those two D pins before routing and
       repairs the other shift hold misses with the input ports left out;
       the eco stage's shift session buffered the D pins on the routed
       database (flow/eco.tcl, eco_01).
     - runs signoff_02, eco_01, grt_05 and cts_05, and sign-off slack in
       shift (-30.2 ps at SS in run signoff_03)
     - open, the repair is not yet on a routed layout
   * - D9
     - Slew at 19 to 26 pins a corner and clock slew at 11 register clock
       pins went over their limits once routed, because repair_design ran
       last on global-route estimates.
     - minor
     - Slew margins at global route fixed the slew (signoff_03). For
       clock slew, the eco stage's upsizing of tree buffers on extracted
       parasitics (eco_01) and an upsizing at global route (grt_05) were
       tried, but the worst pin, the core reset synchronizer's, hangs on
       a long wire that a larger driver does not mend. The tree stage now
       gives the pins over 45 ps at SS a buffer of their own halfway
       along their wire (cts_05).
     - runs signoff_02, eco_01, signoff_03, grt_05 and cts_05, and
       sign-off electrical (passed in signoff_03) and clocks
     - open, clock slew not yet judged on a layout with the split
   * - D10
     - The plan replicates the stall register by region (hit list,
       extender, fitter). Synthesis merged the four copies, which the RTL
       marks keep, into one register that drives all three regions.
     - minor
     - None yet. The logic is equal, so equivalence passes, but the
       replicated stall of the plan is not in the netlist.
     - run netlist_01
     - open
   * - D11
     - From random power-up flop values, RTL assertions fired before the
       reset synchronizer raised the core reset that their disable used,
       and stopped five of eleven random-start runs and the all-ones run.
     - minor
     - The assertions are also off while the core reset pin is low
       (Testbench, random start).
     - ``make bench-random-start`` (144 runs, in CI)
     - closed
   * - D12
     - The eco stage's route of its repair cells cannot end on this
       machine: the router's first iteration covers the whole die and its
       memory rose past 46 GB with only 55 nets to route.
     - serious
     - The eco stage in ``make gds`` now swaps cells between their LVT and
       SLVT twins, which needs no route (eco_04). The buffer ECO stays as
       ``make eco-route``.
     - runs eco_02, eco_03, eco_04, eco_06 and signoff_07
     - closed for ``make gds``: signoff_07 passed DRC, LVS and routing on
       a swapped layout; ``make eco-route`` still cannot end
   * - D13
     - The eco stage's first session extracted the routed database and
       then wrote it; the extraction rewrites the routed wires, and the
       GDS streamed from them failed DRC (53,332 V1 enclosure markers,
       23 wires missing).
     - serious
     - The extraction runs in a session of its own that writes no
       database; the DEF of the stage's output has the route's 3,494,569
       wire segments again (eco_06).
     - runs signoff_06 and eco_06, and sign-off drc in signoff_07
     - closed (signoff_07: DRC, LVS and routing pass)
   * - D14
     - With SS, TT and FF in one session the flow's port delays counted
       from a register clock pin chosen over all three corners, and the
       FF view missed an input path that sign-off read at -2.5 ps; the
       hold target was passed in seconds where ps were expected, so only
       negative endpoints were repaired.
     - major
     - The eco stage loads one corner a session and reads parasitics
       before constraints, as sign-off does; the FF session then read
       the path at -2.47 ps, and the target is passed in ps (eco_05).
     - runs eco_05 and eco_06, and sign-off slack in signoff_07 and
       release_01
     - closed (signoff_07: hold and setup met in both modes at every
       corner; release_01's one hold miss has the cause of D15)
   * - D15
     - The eco stage's hold pass walked from an endpoint to its clock
       through the pins A and CLK only, so at an SRAM input it never
       tried the macro's own clock buffer: release_01 kept -2.8 ps of
       hold at FF at ``wd_in[34]`` of the even geometry RAM.
     - major
     - The macro's ``clk`` pin counts as a clock input; the SRAM's clock
       buffer to SLVT takes the endpoint to +1.6 ps at FF (eco_07).
     - runs release_01, eco_07, signoff_08 and release_02
     - closed (signoff_08: FF hold +1.6 ps; release_02: +1.4 ps, every
       path met in both modes at every corner)
   * - D16
     - The eco stage's clock and port passes move the mean clock arrival,
       from which the SDC's port delays count, but repair_ss went on
       timing the port paths against the register that at_mean_arrival
       had picked when the SDC was first read: it reported SS hold at
       +2.5 ps where a fresh session read -0.2 ps, and check_ss then undid
       all five FF swaps, none of which had caused it, so the FF miss of
       -2.8 ps came back.
     - major
     - repair_ss reads the SDC and the parasitics again after those
       passes (a -10.1 ps input path then showed and was mended), and
       check_ss keeps a swap whose undoing mends neither SS setup nor
       hold (commit db841ca).
     - run signoff_08 (section 2) and sign-off slack in it
     - closed (signoff_08: SS hold +7.6 ps, FF +1.6 ps)
   * - D17
     - The sign-off holds every port register within 44.45 ps of the mean
       clock arrival. The stitcher orders the scan chains before the tree
       exists, and the chain ends that it picked behind the fitter's slot
       and queue-entry clock gates arrived up to 51.2 ps late
       (release_01); later the result link's registers were the latest
       (48.2 ps, signoff_08).
     - major
     - The tree stage moves each chain end more than 20 ps from the mean
       to a flop of its chain within 40 um that arrives near the mean, and
       buffers early port registers (flow/scan_ends.tcl,
       flow/port_registers.tcl, commit f03db15). On route_08's layout the
       port registers measure +40.3 ps at SS, +35.9 ps at TT and +33.7 ps
       at FF at the latest.
     - runs release_01, ports_01, signoff_08 and route_08, sign-off clocks
       in signoff_09 (route_08.rst, section 8) and in release_02
     - closed (signoff_09 and release_02: port skew 40.3 ps, clocks 16 of
       16)
   * - D18
     - route_08's layout has slew over the 320 ps limit at SS on a scan
       link that crosses between two distant clock groups of chain 10
       (386.7 ps) and at FF on a seeder net of high fanout and a scan
       enable net (up to 325.6 ps). A threshold-flavor swap cannot shorten
       a wire: neither the driver swap nor the wider pass (SLEW_WIDE=1,
       eco_09) clears them.
     - minor
     - The global-route stage repairs slew with a margin of 25 (from
       15) and again after its setup and hold repair (grt_06: the
       estimate's spread against extraction on long nets reaches 1.45 at
       the 99th percentile; 131 nets buffered, no pin over 240 ps on the
       estimate). Not yet routed; short steps between clock groups in the
       stitcher stay a further option.
     - runs route_08 and eco_09, sign-off electrical in signoff_09 and in the release run release_02 (open, as the stage's reports gave), grt_06 (global route only); the sign-off's electrical check passed in release_04 (Release 1.1) and eco_c1_05 (Release 1.2)
     - closed
   * - D19
     - The trunk and tap nets of the tree of equal depth carried a
       non-default rule of double width on M4 to M7, but M4 and M5 take
       only the widths of their width table (24 and 120 nm). The router
       left 223 violations after thirteen iterations of route_09, all on
       those nets (Rect Only, Metal Spacing), where release_02 was clean
       after nine.
     - major
     - The rule keeps the layers' own width and doubles the spacing only,
       as the tree builder's root rule did (commit 3bc295e). route_10
       rerouted route_09's global-route database with the rule so
       narrowed and was stopped in its second iteration.
     - runs route_09 and route_10
     - open until a route with the narrowed rule ends clean
   * - K1
     - Sized to one delay from lumped tables, a tile of three leaf drivers
       drives its tap with about 9 fF, where the slowest cell reaches
       35 ps, while a tile of 322 leaf drivers gives its tap about 71 fF
       (51 ps on BUFx24) and a branch of sixteen ICGx8DC about 101 fF
       (60 ps, about 89 ps of slew at SS). A light tile then arrives 27 to
       35 ps before a heavy one, and a port register there sits 30 to
       40 ps before the mean.
     - serious
     - Branch and tap nets are split until their estimated load is under
       40 fF, so a heavy tile gets several taps on its arm of the H-tree;
       every level is sized among the cells whose output slew at its load
       stays within 50 ps at SS, and the balance step resizes taps as well
       as branches and leaf drivers, from their loads as they then stand.
     - runs cts_08 (placement and global route) and grt_07
     - open until routed
   * - K2
     - The first split of the H-tree lies at x 154.7 um, in the middle of
       the macro channel, so registers of the lanes and selects on its two
       sides share only the root, the trunk to the centre and the centre
       buffer (about 85 of 385 ps), and about 300 ps of clock path is not
       common: 30 ps of derate at SS for setup and about 17 ps at FF for
       hold.
     - minor
     - No change to the tree: the channel's stages are budgeted at
       800 ps, and the run record counts the setup and hold repairs on
       paths that cross x 154.7 um.
     - runs cts_08 and grt_07
     - open until routed
   * - K3
     - Four level-4 nodes and four taps fall on the hit-list macros, and
       the nearest legal sites of the level-4 nodes lie on the pin edges,
       in the soft blockages of the macro mouths; two taps stand 0.3 um
       from the geometry macros' pin edges.
     - minor
     - A node that falls inside a macro, its 2.16 um halo, or the
       7.32 um of halo and soft blockage in front of its pin edge moves
       to the nearest side outside them, and the stage lists each move
       (ten nodes, 7.9 to 16.7 um).
     - run cts_08 (stage record)
     - closed (cts_08: no tree node in a macro mouth)
   * - K4
     - A clone's clock pin toggles every cycle, so clusters of one or two
       flops add gate load without gating much: 2,005 clones would add
       4.2 pF of always-switching clock pins (11.4 pF as ICGx8DC) against
       0.66 pF for the 317 gates.
     - minor
     - A cluster of fewer than four flops joins a neighbour of the same
       gate within 40 um (1,569 clones remain), and the run records give
       the clock power before and after.
     - runs cts_08 and power by unit on the routed layout
     - open until routed
   * - K5
     - Each clone brings an enable latch and takes over some of its gate's
       flops, so the final netlist holds latches and clock nets that the
       synthesized netlist has not; a check that pairs state by name can
       fail on them.
     - minor
     - Each clone is named after its gate with an index, and the
       sign-off equivalence check runs on a netlist with the clones before
       the tree is adopted.
     - sign-off equivalence on run cts_08's database
     - closed (cts_08: equiv 6 of 6 items, the clones proved equal to
       their gates)
