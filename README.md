# Lugenda-MTR: MIP-Track Rejector

The MIP-track rejector finds straight minimum-ionizing tracks among the
isolated hits of one calorimeter event and returns one result word per event
(tag, accepted track count, veto). It ingests a valid/ready stream of 32-bit
hits on the west edge, keeps each layer's isolated hits in four hit-list
SRAMs, pairs hits into seeds, follows ten candidates through the layers in a
ten-cycle loop, fits each candidate with an exact integer least-squares test,
and sends the results over a credit link on the east edge. An AHB-Lite slave
on the north edge holds the configuration and counters. It is a flat ASAP7
block with six SRAM macros, planned at 1.125 GHz (889 ps) on `core_clk`.

![Routed layout, signal metals M2 to M7](doc/images/mtr_route.png)

Routed layout of Release 1.0 (run release_02, commit `b578fca`),
309.4 x 206.3 um, signal metals M2 (blue), M3 (green), M4 (red), M5
(orange), M6 (purple) and M7 (light blue, with the power grid's M7
straps); the open boxes are the four hit-list and two geometry macros.
The picture is generated from release_02's GDS by flow/route_picture.py
(`make picture`).

## Status: Release 1.0

Release 1.0 is the layout that `make signoff` built and judged from a
clean checkout of commit `b578fca` on an empty build folder (run
release_02, runs/release_02.rst; doc/release_notes.rst). Its verdict is
**SIGNOFF OPEN**: the block is **not signed off**. The whole `signoff
run` passed 27 checks, among them clocks (port skew 40.3 ps against
44.45 ps), slack (every path met in both modes at every corner), DRC,
LVS, routing, IR drop (1.90%), power (68.23 mW at TT), equivalence,
gate-level simulation, bench, coverage and mutants. The one open item is
electrical: slew over the 320 ps limit at 3 pins at SS (386.7 ps on a
scan link that crosses between two clock groups) and 23 pins at FF
(325.6 ps on a seeder net of high fanout), pending row mtr:electrical at
`b578fca`.
The project's clock check fails on the register skew of core_clk,
129.4 ps at SS against 89 ps (insertion 580.4 ps inside 600 ps, pending row
clock_skew at `b578fca`); its other checks and the view checks pass.

The release repeats route_08 (runs/route_08.rst, judged in signoff_09
at commit `7f31ccd`) stage by stage: the same global-route slack, the
same router violations in each iteration and a final DEF equal to route_08's. Release 1.0 replaces
the first release run, release_01 at commit `8c4c351` (SIGNOFF FAIL: an
FF hold miss of -2.8 ps at an SRAM input, port skew 51.2 ps, and Liberty
models of an older layout; runs/release_01.rst), whose misses the eco
stage of `db841ca` and the tree stage of `f03db15` closed.

### After Release 1.0

Release 1.1 (the same RTL, a layout that signs off, built by one `make
signoff` from a clean checkout) has not been made yet. The following are
in the flow since Release 1.0, so `make gds` at this README's commit runs
again from the place stage and does not rebuild Release 1.0; a clean
checkout of `b578fca` does (doc/release_notes.rst, section 6).

- The core_clk tree of equal depth (commit `2cc5520`, review rows K1 to
  K5, runs cts_08 and grt_07): every flop sits nine cells from the pin,
  below an H-tree, a tap, a branch buffer and a leaf driver that is a
  clone of its clock gate. Its first route, route_09 (on Release 1.0's
  placement, a trial in a scratch folder), passes the project's clock
  check on the extracted layout with 74.5 ps of register skew and
  364.6 ps of insertion at SS (129.4 and 580.4 ps in Release 1.0), and
  its eco stage found no net over the slew limit at any corner.
  Its whole sign-off run passed LVS, equivalence, gate-level simulation,
  clocks (port window), IR drop (1.77%), power and every electrical
  limit, and failed DRC on the trunk's double-width rule and hold at FF by
  1.6 ps at one scan_in[14] input path (runs/route_09.rst).
- The trunk's rule doubles the spacing only (commit `3bc295e`, review row
  D19), since the double-width rule of route_09 left 208 router
  violations on the trunk and tap nets; route_10, a reroute of route_09's
  global route with it, was stopped in its second iteration (runs/route_10.rst).
- The scan stitch cuts clock groups at gaps and buffers a link still over
  35 um (commit `8df4b17`, run scan_01): no long scan wire shares a
  flop's functional net. First routed in route_11.
- The hand-off SDC views give every port delay as numbers and are checked
  in sta against the block's own port slacks (commit `8902789`, sdc_01).
- The global-route stage buffers, at the driver, every register pin whose
  hold from an input port is under 25 ps (flow/port_hold.tcl, run
  hold_01), since such paths lost 11.6 to 15 ps of hold between that
  stage and sign-off and scan_in[14] missed by 1.6 ps on route_09. At
  commit `e0ede5e` the step ran after the global route and crashed the
  stage (release_03); since commit `eabad20` it runs before the global
  route, and in route_11 97 pins took 213 buffers.
- The route stage checks free memory and swap against the router's
  measured peak before it starts (commit `0727ebe`). Smaller router
  worker regions lower the first iteration's peak to 41.6 GB (5 gcells)
  and 37.6 and 35.4 GB (4 gcells, on a shared machine) from about 46 GB
  (mem_01, route_10);
  no whole route has run with them yet, so the stage keeps the stock 7.

A first release run toward Release 1.1, release_03 (a clean checkout of
`e0ede5e`), stopped in its global-route stage: the input-port hold step
made its buffers after the global route, and the next repair crashed in
the router (runs/release_03.rst). Commit `eabad20` moves the step ahead of
the global route, and release_03's build was carried on from that stage
as **route_11** (runs/route_11.rst; the stages up to the tree have the
same inputs at both commits). route_11 is the first layout of the flow as
it now stands, and on it **no check fails on the layout**: the router
ended clean after iteration 6, and sign-off's DRC, LVS, routing, slack
(every path met in both modes at SS, TT and FF), clocks, electrical (no
slew, load or fanout miss at any corner), IR drop, power, equivalence
and gate-level simulation pass, as do all of the project's checks,
including the clock check (72.5 ps of register skew and 379.3 ps of
insertion at SS, extracted). Its sign-off verdict was still SIGNOFF FAIL,
on the repository's own records only: the three pending rows of route_09
(the command: "nothing fails under the pending row ... remove the row"),
Release 1.0's Liberty models in views/ and Release 1.0's runs/signoff.csv.
After it, signoff/pending is empty and views/ holds route_11's models
(the LEF was equal); runs/signoff.csv is left to the release run's
`--record`, and the rebuilt check then passed against the new models.
The view checks passed on route_11's views (LEF, netlist and SPEF,
Liberty at SS and FF, SDC in both modes at SS and FF). route_11 is a
trial, not a release: it was not one `make signoff` from a clean
checkout.

| Target (specification) | Release 1.0 (release_02, `b578fca`) | route_09 (`2cc5520`, trial) | route_11 (`eabad20`, trial) |
|---|---|---|---|
| core_clk register skew at SS, project check (89 ps) | 129.4 ps | 74.5 ps | 72.5 ps |
| core_clk insertion at SS (600 ps) | 580.4 ps | 364.6 ps | 379.3 ps |
| Slew 0.32 ns, both modes, every corner | 3 pins at SS, 23 at FF | none over | none over |
| Setup at SS, func | +3.1 ps | +5.3 ps (eco report) | +7.7 ps |
| Hold at FF, both modes | +1.4 ps | -1.6 ps at one input path | +1.5 ps |
| Static IR drop (3%) | 1.90% | 1.77% | 1.77% |
| Port skew (44.45 ps) | 40.3 ps | 27.8 ps | 36.1 ps |
| Clock slew at TT (60 ps) | 48.4 ps | 47.2 ps | 43.5 ps |
| Power at TT (clock network) | 68.23 mW (15.27 mW) | 68.53 mW (15.54 mW) | 68.16 mW (15.16 mW) |
| DRC and routing | pass | fail on the double-width trunk rule | pass (0 router violations, 0 markers) |
| Router peak | 47,801 MB | 47,784 MB | 47,829 MB |
| Cells placed and routed | 197,095 | 192,684 | 193,790 |

The router still peaks at about 47.8 GB, so the route needs swap beside
a 47 GB machine (item 3 of the Release 1.1 job is open: smaller worker
regions lowered the first iteration to 41.6 and 35.4 to 37.6 GB in
mem_01 and route_10, but no whole route has run with them).

The project's own checks on release_02's layout: the four-state reset check,
the scan shift through 16 chains of 24,478 flops and its self-test, the
SLVT share (22.8%) and the utilization (53.37% at the start, 55.8% final)
pass; the clock check fails on the register skew of core_clk, 129.4 ps at
SS against the specification's 89 ps, with the insertion at 580.4 ps
inside its 600 ps limit (pending row clock_skew at `b578fca`).

`make gds` took 3 h 51 min and the whole `make signoff` 5 h 6 min (exit
2 for the failed clock check; largest resident size 48.95 GB by `/usr/bin/time`) on 15 cores; the
router peaked at 47.8 GB and needs swap beside this 47 GB machine
(release_02, section 3).

The RTL was frozen at commit `785633c`, and the outline with it (die
309.42 x 206.28 um, core 305.10 x 201.96 um), with the C1 change of the
design review on top (a straight track with one missed layer forms one
seed, for a hit before the gap in the first four slots of its layer).
The planned size is 180,000 cells: the specification's first estimate of
50,000 was corrected after the first synthesis at 32 hit slots a layer
gave 180,569.

| Target (specification) | Release 1.0 (release_02, commit `b578fca`) | State |
|---|---|---|
| core_clk 889 ps setup at SS, 0.63 V, 100 C | +3.1 ps, TNS 0 (func); TT +79.8, FF +110.1 ps | met |
| core_clk hold at SS and FF | +2.2 ps SS, +3.2 ps TT, +1.4 ps FF, both modes | met |
| fab_clk 2.5 ns setup at SS | no failing endpoint | met |
| Uncertainty 27/8 ps core, 75/8 ps fab | sdc check passes | met |
| Modes func and scan shift (100 MHz) | shift setup +438.8 ps at SS, hold as in function | met |
| hit_* 400 ps in and out | no failing endpoint | met |
| res_* 578 ps in and out, port registers near the mean | port skew 40.3 ps (0 of 94 over) | met |
| ahb_* 1.25 ns in and out | no failing endpoint | met |
| Outline 3:2, long edges north and south | die 309.42 x 206.28 um (63,827 um2), core 305.10 x 201.96 um | met |
| Starting utilization 53% | 53.37% start, 55.8% final (project check) | met |
| Signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 violations; DRC and LVS pass | met |
| Static IR drop within 3% per rail | 1.90% (13.3 mV) | met |
| SLVT at most 35% of cells | 22.8% (45,036 of 197,095 cells, project check) | met |
| About 180,000 cells (synthesis up to 1.5 times) | 180,896 synthesized, 197,095 placed | met |
| Worst-case event every 1,100 cycles | 1,026 cycles (bench) | met |
| Extender stall share under 4% | 2.53% (bench) | met |
| Slew 0.32 ns | 3 pins over at SS (386.7 ps), 23 at FF (325.6 ps), both modes | open |
| Clock slew 60 ps at TT | 48.4 ps worst | met |
| Clock skew and insertion (project limits 89 and 600 ps at SS) | 129.4 and 580.4 ps (project check) | skew open, insertion met |
| Scan chains shift through | 16 chains, 24,478 flops (project check) | met |

Closed: the specification, the reference model, the RTL of every unit with
the C1 change, the testbench with the reset and port tests, coverage,
mutants, the four-state reset check, the constraints by mode, the flow to
GDS with an eco stage, the release run from a clean checkout (release_02),
the hand-off views with their checks (the SDC views now stand alone), and
on Release 1.0's layout timing in both modes at every corner, the port
window, routing, DRC, LVS, IR drop and clock slew. Since Release 1.0, the
register skew of core_clk and the slew limits are met on the first route
of the new tree (route_09), which is not a release. Open: Release 1.1
itself; on the new tree, a clean route with the narrowed trunk rule
(route_10 stopped in its second iteration) and the FF hold miss at the scan_in[14] input path;
the route of the new scan stitch; the router's memory under 40 GB for a
whole route (37.6 GB for a first iteration with 4-gcell workers, not yet a
whole route); the route of the buffer ECO, C1's slot limit and the merged
stall registers.

### Power

The command judges power at TT on the workload: 68.23 mW (release_02),
with the macros at their Liberty's 18.93 mW and the specification's
assumed 16.0 mW at full read rate. The project's own analysis (`make
power-corners`, run in release_02's checkout after its sign-off had
written the activity) read Release 1.0's final database, its SPEF and the
workload activity of release_02's sign-off at SS, TT and FF; its TT total
(68.20 mW) is within 0.03 mW of the command's. The macros have a typical
view only, so their Liberty power is the same at every corner and is an
estimate. The table gives mW by unit (release_02).

| Unit | SS | TT | FF |
|---|---|---|---|
| SRAM macros (Liberty only) | 18.93 | 18.93 | 18.93 |
| clock tree | 11.59 | 13.94 | 18.90 |
| front (ingest, isolation, staging, seeder) | 9.10 | 9.24 | 11.89 |
| extender | 6.76 | 6.24 | 7.92 |
| fitter | 2.21 | 1.32 | 1.61 |
| hit-list read and registers | 1.05 | 1.18 | 1.51 |
| top level, stall, resets and repair buffers | 0.98 | 1.04 | 1.39 |
| configuration and counters | 0.43 | 0.27 | 0.34 |
| AHB slave | 0.04 | 0.05 | 0.06 |
| total of the instance table | 51.11 | 52.20 | 62.55 |
| with the assumed macro power (16 mW) | 67.11 | 68.20 | 78.55 |
| macro share | 52.1% | 51.2% | 44.5% |

Leakage is 6.33 mW at SS, 1.56 mW at TT and 1.25 mW at FF.

## Size and HIT_SLOTS

HIT_SLOTS is 32. The placed cell count by unit, with repair buffers and
without the 6,582 tap cells, is given below.

| Unit | Cells | Flops | Area (um2) |
|---|---|---|---|
| front (ingest, isolation, staging, seeder, seed queue) | 65,217 | 7,985 | 8,667 |
| extender (slots, lanes, selects, used mask, prediction) | 55,096 | 5,439 | 7,103 |
| fitter (sums, fit queue, accept test, result link) | 43,373 | 6,370 | 6,071 |
| configuration and counters | 10,596 | 2,805 | 1,697 |
| hit-list read, skid and address registers | 4,837 | 1,608 | 836 |
| top level, AHB slave, stall, reset synchronizers | 3,338 | 100 | 433 |

The count is 3.6 times the specification's first estimate of 50,000, and
the planned size is now 180,000 cells. Two causes dominate:
the kit's scan-compatible flops have only an inverted output, so each of the
24,307 flops brings an inverter, and the lanes of the seeder and the extender
(64 lanes with their pipeline registers) hold about a quarter of the logic.
HIT_SLOTS = 16 was not taken: it halves the lanes and the hit-list macros
but drops half of the specification's worst-case event (32 isolated hits in
each layer) as slot overflows, and by the unit counts above it would still
leave an estimated 150,000 cells. The size check passes at 180,569
synthesized cells against 1.5 times the planned size (signoff_04).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
jemalloc (`libjemalloc2`) for the route stage.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the self-tests of the project's own
checks, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis, floorplan, power grid, scan
insertion and placement, the floorplan and scan check, and `signoff run
--early` on the placed database. CI's placement (`PLACE_REPAIR=0`, set by
the `ci` target) has no timing drive and no timing repair, because its
checks read only the legal placement, the chains and the constraints; the
place stage then takes 6 minutes instead of 48. `build/` is a scratch
folder. From a clean clone with an empty home folder, `.ci/run` took 17
minutes 58 seconds at commit e4241a9, which runs the 144 random-start
runs as well (15 minutes 52 seconds at b54d2c2), and passed in 19 minutes
36 seconds at 8c4c351 at the lowest priority beside the release run
release_01, in 18 minutes 32 seconds at d060485, in 17 minutes 46 seconds
at b578fca, in 39 minutes 37 seconds at b376687 at the lowest
priority beside the route of release_02, in 16 minutes 13 seconds at
8df4b17 at the lowest priority beside the route of route_09, in 14
minutes 35 seconds at 25df79e, in 13 minutes 52 seconds at e0ede5e at
the lowest priority beside release_03's synthesis and placement, and in
16 minutes 17 seconds at 641547c beside route_11's view checks.

Other targets:

| Target | Work |
|---|---|
| `make gds` | the flow stages synth, floorplan, pdn, scan, place, cts, grt, route, eco, finish and gds, each run again only when the content of its inputs changes |
| `make signoff` | `make gds`, the hand-off views, then the whole `signoff run`, the project's own checks (four-state, scan shift and its self-test, SLVT share, utilization and outline, clock skew and insertion) and the view checks |
| `make handoff` | `make gds`, then the hand-off views and their checks (doc/handoff.rst) |
| `make power-corners` | the project's power by unit at SS, TT and FF from the final database and a sign-off run's workload activity (runs/power_01.rst) |
| `make bench-random-start` | the bench runs from random and all-ones flop values (in CI) |
| `make picture` | `make gds`, then the README's picture of the routed layout (doc/images/mtr_route.png, generated) |

Set `THREADS` for the flow stages. The route stage runs with
`ROUTE_THREADS` (14) and stops the router after its iteration
`ROUTE_ITERATIONS` (default 25, passed as `-droute_end_iter`; counting
starts at 0, so 1 runs two iterations). It loads jemalloc (Debian's `libjemalloc2`) and fails
without it. The router's memory follows the batch of worker regions that it builds
at once, not its thread count: its first iteration peaked at 46.7 GB at
14 threads (route_05) and 45.0 GB at 10 (route_06), and the router gave
a peak of 47.8 GB in route_07 (14 threads, 2 h 0 min to zero violations;
the stage 2 h 6 min 50 s with 48.96 GB largest resident size by
`/usr/bin/time`), with swap beside this machine's 47 GB. In the release
run release_01 the router again peaked at 47.8 GB, in a saw-tooth of
about four batches an iteration, each climbing to 38 to 46.6 GB and
falling to 6 to 11 GB when it was merged, with up to 6.6 GB in swap
(a 32 GB swap file was added to the machine); the route took 2 h 10 min,
the eco, finish and gds stages 14 minutes, and the whole sign-off run 51
minutes at 12 cores. In release_02 the router peaked at 47,801 MB (largest
sample 46.4 GB, up to 9.9 GB of swap in use with a CI run beside it), the
route took 1 h 49 min and the eco, finish and gds stages 22 minutes. A route under 40 GB has not been found. Every
worker of a batch keeps its DRC engine until the batch is merged, so the
peak follows the workers' area and not the threads; `ROUTE_WORKER_SIZE`
(stock 7 gcells) runs the first three iterations step by step with
smaller workers, whose first iteration peaked at 41.6 GB with 5 gcells and
35.4 to 37.6 GB with 4 on a shared machine (mem_01, route_10), but no
whole route has run with them. Before pin access the stage compares
MemAvailable and SwapFree with release_02's router peak of 47,801 MB plus
2 GB and stops at once when they fall short (`ROUTE_MEMORY_CHECK=0` routes
without the check).

The cts stage builds the core_clk tree of equal depth (flow/cts_tree.tcl,
Specification section 11.3, since commit `2cc5520`): a root buffer at the
pin, a five-level H-tree to the centres of 32 tiles, taps and branch
buffers under 40 fF, and a leaf driver above every flop, which is a clone
of the flop's clock gate or a buffer for free flops and SRAM clock pins.
Every flop is nine cells from the pin. Each level is sized to one delay
at SS within 50 ps of output slew, and a balance step resizes taps,
branches and leaf drivers towards the median arrival. The tree builder
builds only the fab_clk tree. The stage then moves each scan-chain end
that arrives more than 20 ps from the mean at SS or FF to a flop of its
chain within 40 um that arrives near the mean, keeping every link that the
move makes within 40 um (flow/scan_ends.tcl; the chain record for the scan
shift check is written from the traced chains), and gives each port
register more than 20 ps early a buffer of its own below its leaf
(flow/port_registers.tcl), since the sign-off holds every port register
within 44.45 ps of the mean.

The grt stage runs two sessions. The first (flow/shift_hold.tcl) reads
the shift SDC on the tree's database: it puts buffers before the D pins of
the two reset synchronizers' first stages, whose hold check exists in
shift only, until they have 20 ps of hold slack on placement parasitics,
and then repairs the other shift hold misses with `repair_timing -hold`
and a false hold path from the input ports that only this session reads.
The second (flow/global_route.tcl) routes globally and repairs slew, load,
setup and hold with the functional SDC. Since commit `6fc68d4` it repairs
slew with a margin of 25% (15% before) and again after the setup and hold
repair, because on route_08 long nets read up to 1.45 times their
estimated wire capacitance once extracted (grt_06); no routed layout has
this change yet.

The eco stage of `make gds` (flow/eco_swap.tcl) swaps cells between their
LVT and SLVT twins on the routed database, which changes no wire. Each of
its sessions loads one corner and reads the parasitics before the
constraints, as the sign-off does, since the port delays count from a
register clock pin chosen at the loaded corner (with three corners in one
session the FF view missed the sign-off's -2.5 ps input path; eco_05). A
first session only extracts and writes no database, because the
extraction rewrites the routed wires and such a database streamed a GDS
that failed DRC (signoff_06). At SS the stage then speeds the latest
registers' own clock cells until they arrive by 585 ps (the
specification's insertion limit is 600 ps), repairs setup under 3 ps with
SLVT path cells, and repairs hold; FF and TT repair their own hold. For
each hold endpoint under 1.5 ps it tries slower data-path cells, an
earlier capture clock (an SRAM's own clock buffer too, since eco_07) and
a later launch clock. At SS it also speeds the clock cells of port
registers more than 30 ps after the mean clock arrival (eco_07), and then
reads the SDC and parasitics again, since those passes move the mean from
which the port delays count (signoff_08). Every swap stays only
where its endpoint gains and the session's setup and hold do not get
worse. Drivers of nets over the slew limit go to SLVT at each corner
where that clears the limit. A last SS session judges setup and hold
again and undoes FF and TT swaps, last first, until both stand where the
SS repair left them, keeping a swap whose undoing mends neither. Report
sessions of both modes at each corner follow.
The finish stage reads its database (route_07, eco_06).

`make eco-route` is the older trial of a repair with new cells
(flow/eco.tcl), kept out of `make gds`. A first session with the shift SDC
buffers the D pins of the two reset synchronizers' first stages; a second
with the functional SDC repairs clock slew, slew, load, setup and hold,
legalizes only the new and resized cells, takes the wires off every
touched net, clears the guides of every other net and routes the touched
nets again. Its router cannot end on this machine: its first iteration
covers the whole die whatever the guides, and with 1,024 guides it rose
past 46 GB resident with 20 GB in swap (eco_03).

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file; rtl/models holds the macro models |
| tb/ | self-checking top-level testbench and its run list |
| model/ | Python reference model |
| tests/ | case generator, generated cases, model tests |
| constraints/ | SDC by mode |
| flow/ | synthesis settings and the Tcl stages of the flow |
| checks/, scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table and run records |
