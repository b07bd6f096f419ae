..
   ----------------------------------------------------------------------------
   runs.rst : table of the implementation runs of mtr
   ----------------------------------------------------------------------------

=============
MTR Run Table
=============

Runs place_01 to place_05 stopped after placement, cts_01 and cts_02 after
global route, and route_01 and route_02 in their second detailed-routing
iteration. Timing is at SS with the
functional SDC and 5% derate. The placement runs have ideal clocks and
placement parasitics, and cts_01 and cts_02 a built tree and global-route
parasitics. Hold is at FF, taken before global route in cts_01 and after
it in cts_02. The DRC column of route_01 and route_02 gives the router's
own count after its first iteration, and that of drc_01 the sign-off
deck's judged markers with the old and the new power grid. The timing of
route_02 is that of its global route (grt_03). route_03 gives the finish
stage's extracted timing and the router's count, and signoff_02 the
sign-off figures: worst setup at SS in function, hold at FF in function,
DRC markers of the deck on its sampled windows, final utilization and the
standard-cell area of the size check. route_04 gives the finish stage's
extracted timing and the router's count, eco_01 the flow's own figures
after its repairs, before the route that was stopped, and signoff_03 the
command's timing on route_04's layout. grt_05 and cts_05 give the
global-route stage's own figures after its incremental route. route_05
gives the finish stage's extracted timing, signoff_04 the command's
figures on that layout (DRC is the deck's judged markers), place_08 the
kept version of its three, and eco_02 the flow's figures before its
repair, whose route did not end. cts_06's hold repair at global route was
stopped before it converged: its WNS and TNS are after setup repair, and
its hold before repair. eco_03 gives the flow's figures after its repair
and before its route, route_06 those of its global route, and eco_04 the
flow's function figures after its swaps (hold +2.5 ps at SS), and eco_05
the stage's figures with one session a corner (hold at FF). route_07 and
eco_06 give the finish stage's figures after their eco stages, signoff_06's
DRC the judged markers of its failing rules (55,866, from
rewritten wires), and signoff_07 and release_01 the command's figures.
SRAM paths rest on the macros' typical-only view (estimates). Area is the
placed standard-cell area, and the macros add 7,629 um2. Util is the
standard-cell and macro area over the core.

==========  =========  ============  ===========  ==========  ====  ========  ====  ==========
Run         Stage      WNS (ps)      TNS (ps)     Hold (ps)   Ovfl  DRC       Util  Area (um2)
==========  =========  ============  ===========  ==========  ====  ========  ====  ==========
place_01    placement  -191.8        -19,564.6    not run     n/a   not run   52.9  24,452
place_02    placement  -342.5        -16,945.5    not run     n/a   not run   53.9  25,037
place_03    placement  -0.7          -0.7         not run     n/a   not run   52.8  24,360
place_04    placement  -4.6          -5.2         not run     n/a   not run   53.0  24,999
cts_01      glob. rte  -155.3        -2,828.3     -67.6 (FF)  0     not run   n/a   n/a
place_05    placement  -2.1          -2.1         not run     n/a   not run   53.0  25,009
cts_02      glob. rte  +0.2          0.0          +4.5 (FF)   0     not run   55.7  n/a
route_01    det. rte   not taken     not taken    not taken   0     46,114    55.7  n/a
signoff_01  sign-off   not judged    not judged   not judged  n/a   not run   n/a   n/a
map_01      synthesis  not run       not run      not run     n/a   not run   48.3  n/a
rtl_01      synthesis  not run       not run      not run     n/a   not run   n/a   n/a
drc_01      fill, GDS  not run       not run      not run     n/a   548 / 0   n/a   n/a
route_02    det. rte   +1.0 (grt)    0.0 (grt)    +4.4 (FF)   0     35,146    n/a   n/a
place_06    placement  -55.4         -187.5       not run     n/a   not run   53.0  25,020
cts_03      glob. rte  +3.2          0.0          +5.0 (FF)   0     not run   n/a   n/a
route_03    det. rte   +12.7         0.0          -3.8 (FF)   0     3,873     n/a   n/a
signoff_02  sign-off   +10.7         0.0          -3.8 (FF)   n/a   72        55.6  26,450
place_07    placement  -44.2         -211.5       not run     n/a   not run   53.0  25,024
cts_04      glob. rte  +1.0          0.0          +9.7 (FF)   0     not run   n/a   n/a
route_04    det. rte   +29.9         0.0          -0.6 (FF)   0     0         n/a   n/a
eco_01      ECO        +29.9         0.0          +3.4 (FF)   n/a   stopped   n/a   n/a
signoff_03  sign-off   +21.9         0.0          -5.2 (FF)   n/a   not run   n/a   n/a
grt_05      glob. rte  +1.0          0.0          +9.7 (FF)   0     not run   n/a   n/a
cts_05      glob. rte  +1.4          0.0          +9.6 (FF)   0     not run   n/a   n/a
place_08    placement  -14.5         -50.8        not run     n/a   not run   53.1  25,105
route_05    det. rte   +14.5         0.0          0.0 (FF)    0     0         n/a   n/a
signoff_04  sign-off   +14.5         0.0          -2.5 (FF)   n/a   0         55.8  26,765
eco_02      ECO        +14.5         0.0          0.0 (FF)    n/a   stopped   n/a   n/a
cts_06      glob. rte  -45.2 (stop)  -86.7        -66.8 (FF)  0     not run   n/a   n/a
eco_03      ECO        +14.5         0.0          +3.5 (FF)   n/a   stopped   n/a   n/a
route_06    det. rte   +1.2 (grt)    0.0 (grt)    +9.7 (FF)   0     stopped   n/a   n/a
eco_04      ECO        +14.5         0.0          0.0 (FF)    n/a   no route  n/a   n/a
signoff_05  sign-off   +14.5         0.0          -2.5 (FF)   n/a   not run   n/a   n/a
eco_05      ECO        +14.5         0.0          +1.6 (FF)   n/a   no route  n/a   n/a
route_07    det. rte   +12.4         0.0          +1.7 (FF)   0     0         56.2  n/a
signoff_06  sign-off   stopped       stopped      stopped     n/a   55,866    n/a   n/a
eco_06      ECO        +12.4         0.0          +1.7 (FF)   n/a   no route  n/a   n/a
signoff_07  sign-off   +12.4         0.0          +1.7 (FF)   n/a   0         56.2  26,807
release_01  sign-off   +4.8          0.0          -2.8 (FF)   n/a   0         55.8  26,573
==========  =========  ============  ===========  ==========  ====  ========  ====  ==========

The runs are described below.

==========  =================================================================
Run         What changed and what it decided
==========  =================================================================
place_01    first placement of the full RTL (commit e36038a); found four
            failing groups that were repaired in the RTL (place_01.rst)
place_02    port registers held at their pins and every cell seeded in its
            unit's planned region; the spread start made repair add 79% of
            area and the fit-sum multipliers went wire-bound, so the seeding
            was dropped (place_02.rst)
place_03    port registers at their pins, stock padding, repair_timing after
            repair_design (place_03.rst)
place_04    place_03's scripts through ``make`` from a clean build on the RTL
            of commit 785633c, with scan_en released for repair_design so that
            its buffer tree is built (place_04.rst)
cts_01      first clock tree, repair and global route from place_04; hold
            and setup fail after the tree: spread behind the clock gates,
            SRAM clock pins loading their leaf nets, and the reset input's
            delay counted from the built tree (cts_01.rst)
place_05    place_04 with the scan chains ordered by clock branch before
            location (cts_02.rst)
cts_02      tree with a buffer for each SRAM clock pin, reset delays from the
            ideal edge, repair after global route with scan_en released for
            repair_design; setup and hold met at global route (cts_02.rst)
route_01    detailed routing of cts_02 with 6 threads: 46,114 violations
            after the first iteration, memory at the machine's 47 GB and
            then swap; stopped in the second iteration (route_01.rst)
signoff_01  whole sign-off without a final database (SIGNOFF OPEN, every
            miss pending) and on cts_02's global-route database: netlist,
            placement, macro and grid checks pass, timing and decks cannot
            run without wires (signoff_01.rst)
map_01      synthesis with ABC's area script: 135,304 cells, under the size
            bar, but 10% less area and 48.3% start utilization in the frozen
            outline; not taken (map_01.rst)
rtl_01      the rtl check failed 214 registers on cts_02 because the memory
            pass of synthesis joined array words under new names; register
            arrays are mapped before it, and the check then passes on the
            synthesized netlist (rtl_01.rst)
drc_01      deck trial of fill and power grid on cts_02 without wires: the
            M5-to-M8 via stacks broke M6.W.2 and V7.M7.EN.1 (548 markers);
            M7 straps leave none (drc_01.rst)
route_02    cts_02 routed again with the adjusted global route (grt_03) and
            jemalloc: 35,146 violations after the first iteration in 30
            minutes, memory back to 10 GB between batches; ended with its
            session in the second iteration (route_02.rst)
place_06    synthesis to placement at commit a690f89 (register arrays mapped
            before the memory pass, M7 straps); res_data outputs miss by up
            to 55.4 ps against ideal clocks (cts_03.rst)
cts_03      tree, repair and global route of place_06: no overflow, setup
            +3.2 ps, hold +5.0 ps at FF; -balance_levels and smaller sink
            clusters tried beside it, neither narrows the register spread
            (cts_03.rst)
route_03    detailed routing of cts_03 capped at two iterations with 14
            threads: 34,951 then 3,873 violations; the uncapped first start
            with 10 threads was stopped after its first iteration (61 min)
            (route_03.rst)
signoff_02  whole sign-off on route_03's layout in both modes: setup met
            everywhere, hold, slew, clock slew, port skew, DRC (72 markers on
            the sampled windows) and LVS (116 shorts) open (signoff_02.rst)
place_07    synthesis to placement from an empty folder with the flow of
            cf4b607 (route_04.rst)
cts_04      tree and global route with a 15% slew margin and a 10 ps hold
            margin at global route (route_04.rst)
route_04    detailed route of cts_04 with 14 threads and the cap at 25: zero
            router violations after iteration 7 (2 h 19 min), no antenna
            violation; the finish stage's extracted timing is given
            (route_04.rst)
eco_01      hold, slew and clock slew repair on route_04's database; the
            repairs worked, the route of the touched nets reported 1.9
            million violations and was stopped, and the stage left make gds
            (eco_01.rst); figures are the flow's own before its route
signoff_03  slack, clocks and electrical on route_04's layout: setup met,
            electrical passes, hold misses by up to 5.2 ps in function and
            30.2 ps in shift (signoff_03.rst)
grt_05      the eco stage's repairs tried at global route on a repeat of
            place_07 and cts_04: the shift session for the reset
            synchronizers works; a clock buffer upsizing stopped repair_design
            with EST-0104, and a 16 ps hold margin did not converge; the
            figures are those of the scratch try with a 10 ps margin
            (grt_05.rst)
cts_05      tree with slow clock pins split onto buffers of their own and
            shift hold repaired with the inputs left out, judged at global
            route; not routed (cts_05.rst)
place_08    the seeder's carried mark (design review C1) at 32, 8 and 4
            slots of the layer two back; 32 and 8 exceed the frozen core's
            utilization bounds, 4 is kept (place_08.rst)
route_05    cts_05's database routed: 0 router violations after iteration
            7, memory sampled by iteration (route_05.rst)
signoff_04  whole sign-off run on route_05's layout: DRC, LVS, clocks, IR
            and every logic check pass; hold misses by up to 4.5 ps and
            one hit-list net breaks the slew limit (signoff_04.rst)
cts_06      clock groups below a shallow trunk: skew 48.5 ps and insertion
            472.6 ps at SS on placement estimates, 114.9 and 544.4 ps at
            global route, where hold repair did not converge; kept behind
            CLOCK_GROUPS=1, off by default (cts_06.rst)
eco_02      eco stage on route_05's database with the guides of untouched
            nets cleared: 28 repair cells on 55 nets; its route was stopped
            by the memory limit in its first iteration (eco_02.rst)
eco_03      eco_02's route again with the machine nearly to itself: 1,024
            guides, but the router's first iteration still covers the
            whole die and rose past 46 GB; stopped (eco_03.rst)
route_06    the C1 RTL's tree and global route on place_08 (no overflow),
            and a route at 10 threads stopped in its second iteration,
            whose first peaked at 45.0 GB as at 14 threads (route_06.rst)
eco_04      eco stage by threshold-flavor swaps on route_05's database: SS
            hold -4.5 to +2.5 ps with two clock buffers, no wire changed;
            FF input path, shift FF and the slew net not mended
            (eco_04.rst)
signoff_05  slack and electrical only on eco_04's layout: SS hold met
            (+2.4 ps), the scan_in[14] input path still -0.3 ps at TT and
            -2.5 ps at FF, slew net unchanged (signoff_05.rst)
power_01    power of route_05 at SS, TT and FF by unit with the sign-off
            workload (power_01.rst); not an implementation run
netlist_01  the cells of route_05 that drive no load, by origin
            (netlist_01.rst); not an implementation run
route_07    the C1 layout's detailed route (0 violations, 2 h, router peak
            47.8 GB) and its first eco stage (setup -6.4 to +12.4 ps at
            SS); timing after the eco stage (route_07.rst)
signoff_06  whole sign-off on route_07, stopped after its DRC failed: the
            eco extraction had rewritten the routed wires (signoff_06.rst)
eco_06      eco stage again on route_07's untouched route, with the
            extraction apart and a clock pass (insertion 605.7 to 592.5 ps)
            (eco_06.rst)
signoff_07  whole sign-off on eco_06's layout: timing met in both modes at
            every corner, DRC, LVS and routing pass; port skew and 5 slew
            pins at FF fail (signoff_07.rst)
ports_01    trial of flow/port_registers.tcl on the release run's built
            tree: the two early port registers (core reset synchronizer)
            brought to the mean; the late ones behind clock gates are not
            mended by a buffer of their own (ports_01.rst); not an
            implementation run
release_01  the release run: make signoff from a clean checkout of 8c4c351
            on a new machine, make gds 4 h 2 min, router peak 47.8 GB;
            SIGNOFF FAIL with 24 passed: one FF hold endpoint at an SRAM
            input (-2.8 ps), port skew 51.2 ps, the old Liberty models
            (release_01.rst)
eco_07      eco stage with the SRAM clock pin taken as a clock input, on
            release_01's route: FF hold -2.8 to +1.6 ps (the even geometry
            RAM's own clock buffer to SLVT), SS setup +4.8 ps and hold
            +2.1 ps; no finish or sign-off yet (eco_07.rst)
eco_05      eco stage with one session a corner on route_05's database:
            the FF view now equals sign-off's (-2.47 ps), the hold target
            is applied, FF hold -2.5 to +1.6 ps with 13 clock swaps, SS
            setup unchanged; shift FF reads +1.9 ps (eco_05.rst)
signoff_08  eco stage of db841ca (the SDC read again after the clock and port
            passes) on release_01's route, and a whole sign-off: every path
            met in both modes at every corner (FF hold +1.6 ps); port skew
            48.2 ps at the result link's registers open (signoff_08.rst)
route_08    scan-chain ends moved at the tree to flops near the mean arrival
            (f03db15) through route (0 violations, router peak 47.7 GB),
            the eco stage of db841ca, its wider slew pass (eco_09, none
            cleared) and a whole sign-off (signoff_09): SIGNOFF OPEN, port
            skew 40.3 ps and every path met, slew at SS and FF open
            (route_08.rst)
release_02  Release 1.0: make signoff from a clean checkout of b578fca
            (route_08's stage inputs), make gds 3 h 51 min, router peak
            47.8 GB; the same layout as route_08 (equal final DEF); SIGNOFF
            OPEN, open: slew at SS and FF (release_02.rst)
grt_06      slew margin 25 and a second slew pass at global route on
            route_08's tree: 131 nets buffered, no pin over 240 ps on the
            estimate, SS setup +0.9 ps, no overflow; estimate against
            extraction of route_08 by net length; not routed (grt_06.rst)
cts_07      every register of core_clk more than 25 ps before the mean
            moved onto a buffer below its leaf (flow/early_registers_trial.tcl)
            on route_08's tree: 658 buffers, spread 146.2 to 104.3 ps at SS
            on placement parasitics, late side unchanged; a trial, not in
            the flow (cts_07.rst)
sdc_01      hand-off SDC views with the port delays as numbers from Release
            1.0's database (flow/handoff_sdc.tcl) and their check in sta:
            1,292 port slacks within 0.001 ps of the block's own SDC in
            both modes at SS and FF (sdc_01.rst)
scan_01     stitch that cuts each clock group at gaps and buffers a link
            still over 35 um, on Release 1.0's scan database through the
            place and tree stages: links over 40 um 120 to 44, none left on
            a functional net, 42 link buffers; not routed (scan_01.rst)
cts_08      core_clk tree of equal depth (flow/cts_tree.tcl) on release_02's
            placement: spread 50.7 ps and insertion 401.6 ps at SS on
            placement parasitics (55.9 and 395.1 ps at global route of
            its second build), 1,569 gate clones, 584 clock buffers, setup
            +0.1 ps and hold +10.0/+4.8 ps after the stage; equiv passed on
            its database (cts_08.rst)
mem_01      router's first iteration with 5-gcell workers on release_02's
            global-route database: peak 41,598 MB against about 46 GB
            stock, 44,027 violations after it against 34,773 (mem_01.rst)
grt_07      grt stage on cts_08's tree: no overflow, setup +3.3 ps, hold
            +13.2/+9.5 ps, 2,866 hold buffers; clock check passes on its
            estimates with 53.0 ps skew and 386.7 ps insertion at SS
            (grt_07.rst)
route_09    route, eco, finish and a whole sign-off of grt_07's database:
            clock check passes extracted (74.5 ps, 364.6 ps at SS), no
            slew miss, LVS, clocks, IR (1.77%) and equiv pass; DRC fails on
            the double-width trunk rule (208 router violations left), hold
            at FF -1.6 ps at one scan_in[14] path (route_09.rst)
route_10    route_09's global route with the trunk rule narrowed, 4-gcell
            workers: first iteration 47,859 violations, peak 35,375 MB with
            swap in use beside it; stopped in its second iteration
            (route_10.rst)
hold_01     buffers at the driver for register pins under 25 ps of hold
            from an input port (flow/port_hold.tcl), on cts_08's database
            with placement parasitics: 97 pins, 210 buffers, all at 25 ps
            or more, setup 25.0 ps or more; not routed (hold_01.rst)
release_03  make signoff from a clean checkout of e0ede5e toward Release
            1.1: stopped in the global-route stage (signal 11 in the
            router's dirty-net update after the input-port hold step),
            fixed in eabad20 (release_03.rst)
route_11    release_03's build carried on from the global-route stage at
            eabad20 (make gds, views, sign-off, project checks): router
            clean after iteration 6 (peak 47,829 MB), setup +7.7 ps, hold
            +1.5 ps at FF, clock skew 72.5 ps and insertion 379.3 ps at SS
            (project check), port skew 36.1 ps, no electrical miss;
            SIGNOFF FAIL only on the stale pending rows, the committed
            Liberty models and the record of Release 1.0 (route_11.rst)
mem_02      router's memory with the M1 to M2 rail vias at a 0.54 um cut
            pitch on route_11's global route: violations after
            iterations 0 to 2 equal route_11's; peak 38,873 MB at 7
            threads, and 40,306 MB at 14 against 47,825 MB stock in
            iteration 0 (mem_02.rst)
release_04  Release 1.1: make signoff from a clean checkout of a6545d4:
            router clean after iteration 6 (peak 47,817 MB), setup +7.5
            ps at SS, hold +1.9 ps at FF, clock skew 72.9 ps and insertion
            379.6 ps at SS (project check), port skew 36.1 ps, no
            electrical miss; SIGNOFF FAIL on rebuilt only (route_11's
            committed models; two nets' global route differs from
            route_11's) (release_04.rst)
carry_01    the seeded mark from every slot of layer L - 2, floorplan and
            placement trials: both seeder paths at 32 slots start at
            54.63% by the floorplan check (54.31% with the dead logic
            removed) against 53.0 +/- 0.5, placed WNS -35.9 ps on
            res_data ports; path (a) alone 53.47%; not routed
            (carry_01.rst)
rebuild_01  Release 1.1 rebuilt by make signoff from a clean checkout of
            2197d3e (flow of a6545d4) on a new machine: router clean after
            iteration 6 (peak 47,810 MB), violations and Liberty models
            equal to route_11's, setup +7.7 ps at SS, hold +1.5 ps at FF;
            SIGNOFF FAIL on rebuilt only (release_04's committed models);
            a second global route from its tree database gave the same
            guides on every net (rebuild_01.rst)
eco_c1_01   ECO c1, new cells placed beside their neighbours: 812 new
            registers, 5,051 copied cells, WNS 0.0 ps after the stage's
            repair, tree -1.8 ps; global-route overflow 46,556 after its
            second iteration and still 23,990 at its 19th, stopped
            (eco_c1_01.rst)
eco_c1_02   Release 1.2: ECO c1 with the released placement spread again
            by an incremental routability-driven placement: global route
            clear after 4 iterations, router 0 violations after iteration 6
            (peak 47,791 MB), SS setup +3.6 ps; sign-off not passed: hold
            -8.9 ps at FF on one scan_in[13] path (pending), one pin over
            its capacitance limit and clock slew 65.4 ps at TT; every
            project check passes (eco_c1_02.rst)
eco_c1_03   ECO c1 with a second ECO stage on the frozen global route
            (eco/c1/fix.tcl): two hold buffers at the head of chain 13, a
            repeater on the 102 um net and a twin of one clock gate; router
            0 violations after iteration 6; slack, electrical and clocks
            pass (hold +1.0 ps at FF), but the twin's unescaped name left
            its four nets without parasitics (parasitics failed, power and
            ir could not run); sign-off stopped after clocks
            (eco_c1_03.rst)
eco_c1_04   Release 1.2: eco_c1_03 with the twin named as the database
            names it and a third hold buffer; router 0 violations after
            iteration 6 (peak 47,792 MB), SS setup +4.1 ps, hold +1.7 ps at
            FF, clock slew 42.5 ps at TT; SIGNOFF PASS (29 passed) and
            the layout checks pass; the view checks fail on clock-to-output
            arcs (up to -4.4 ps at SS and -6.2 ps at FF against 2 ps),
            since the ECO's spread moved output port buffers up to 40 um
            from their pins (eco_c1_04.rst)
eco_c1_05   Release 1.2 from an empty build folder on a new machine, with
            the port cells held at their released positions and the
            global-route edits chosen by their causes (17 hold buffers at
            14 chain heads, two repeaters, no twin); four makes after three
            mended stops; router 0 violations after iteration 6 (peak
            47,837 MB), SS setup +7.1 ps, hold +0.3 ps at FF; SIGNOFF PASS (29 passed) with its views committed at 470e208;
            layout checks, view checks (568 of 568 arcs at SS and FF) and
            their self-tests pass (eco_c1_05.rst)
==========  =================================================================
