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

![Placement, cells coloured by unit](doc/images/mtr_place.png)

Placement of run place_04, 309.4 x 206.3 um (no routed layout exists yet): ingest and seeder brown,
extender cyan, fitter yellow-green, configuration orange, hit-list registers
teal; the white boxes are the four hit-list and two geometry macros.

## Status

The block is **not signed off**. The flow now runs through the clock tree
and global route with repair (run cts_02), where setup and hold are met on
global-route estimates. Detailed routing (run route_01) was stopped in its
second iteration: the first left 46,114 router violations, mostly on M2, and
the router's memory reached the machine's 47 GB at 6 threads. So no routed
database or GDS exists yet, and every check that needs them stands in
signoff/pending. The whole `signoff run` gave SIGNOFF OPEN with every miss
pending (run signoff_01). Run on the global-route database, it passed the
gate-level bench, structure, equivalence, crossings, placement, macros and
the power grid, failed size and the register-by-register RTL comparison,
and could not judge timing, IR drop, DRC or LVS without wires.

The RTL is frozen at commit `785633c`, and the outline with it (die 309.42
x 206.28 um). The flow scripts of the figures below are those of commit
`393c7d9`, the sign-off figures come from commit `c312d52`, and the bench
figures from `signoff run --only lock,design,bench,coverage,mutants`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core_clk 889 ps setup at SS, 0.63 V, 100 C | WNS +0.2 ps, TNS 0, on global-route estimates after repair | cts_02 | met at global route, not extracted |
| core_clk hold at FF | +4.5 ps (+8.8 ps at SS), global-route estimates | cts_02 | met at global route, not extracted |
| fab_clk 2.5 ns setup at SS | no failing endpoint (the block's WNS is +0.2 ps) | cts_02 | met at global route |
| Uncertainty 27/8 ps core, 75/8 ps fab | in both SDCs; judged by `signoff --early` in CI | CI | met in the SDC |
| Modes func and scan shift (100 MHz) | both SDCs pass `signoff --early`; the flow times function only, and shift is not timed on a layout yet | CI | open |
| hit_* 400 ps in and out | no failing endpoint | cts_02 | met at global route |
| res_* 578 ps in and out | no failing endpoint (res_data[3] -22.3 ps after the tree, repaired at global route) | cts_02 | met at global route |
| ahb_* 1.25 ns in and out | no failing endpoint | cts_02 | met at global route |
| Outline 3:2, long edges north and south | die 309.42 x 206.28 um, core 305.10 x 201.96 um, frozen | place_05 | met |
| Starting utilization 53% | 53.24% at the start, 55.7% after global route (project check) | cts_02 | met |
| Signals M1 to M7, power M8 and M9 | global route on M2 to M7, no overflow; detailed routing not finished | route_01 | open |
| Static IR drop within 3% per rail | not run (no final layout) | none | open |
| SLVT at most 35% of cells | 23.4% (46,112 of 196,974 cells, project check) | cts_02 | met at global route |
| About 50,000 cells (limit 100,000, synthesis up to 1.5 times) | 180,580 synthesized, 196,974 after global route without taps | cts_02 | open |
| Worst-case event every 1,100 cycles | 1,026 cycles | bench +test=workload | met |
| Extender stall share under 4% | 2.53% | bench +test=workload | met |
| Clock skew and insertion (project limits 89 and 600 ps at SS) | 142.2 ps and 611.2 ps on global-route estimates | cts_02 | open |
| Scan chains shift through | 16 chains, 24,307 flops pass on the global-route netlist | cts_02 | met before routing |

Closed at this point: the specification, the reference model, the RTL of
every unit, the self-checking testbench (twelve runs, all passing), coverage
(lines and branches over 90%), mutants (the bars of the sign-off command
met), the four-state reset check, the constraints by mode, and the flow
through global route with setup and hold met on estimates. Open: detailed
routing and everything after it (GDS, extraction, the whole `signoff` run in
both modes, IR drop, DRC and LVS), the cell count, and the clock spread
behind the 317 clock gates. runs/route_01.rst gives the next run's changes:
heavier global-route derating of M2 to M4 (already in
flow/global_route.tcl, judged at global route only), room for the router's
memory, and a lower cell count.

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

The count is 3.6 times the specification's estimate. Two causes dominate:
the kit's scan-compatible flops have only an inverted output, so each of the
24,307 flops brings an inverter, and the lanes of the seeder and the extender
(64 lanes with their pipeline registers) hold about a quarter of the logic.
HIT_SLOTS = 16 was not taken: it halves the lanes and the hit-list macros
but drops half of the specification's worst-case event (32 isolated hits in
each layer) as slot overflows, and by the unit counts above it would still
leave an estimated 150,000 cells. The count stays open.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, and Python 3 with pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the self-tests of the project's own
checks, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis, floorplan, power grid, scan
insertion and placement, the floorplan and scan check, and `signoff run
--early` on the placed database. `build/` is a scratch folder. On this machine
(15 cores) the whole target takes about 50 minutes, 30 of them in placement.
A run from a clean clone of commit `e9ee886` gave the figures of place_04 to
the last digit, and one of commit `c312d52` passed in 49 minutes with the
chain lengths and utilization of place_05.

Other targets:

| Target | Work |
|---|---|
| `make gds` | the flow stages synth, floorplan, pdn, scan, place, cts, grt, route, finish and gds, each run again only when the content of its inputs changes |
| `make signoff` | `make gds`, then the whole `signoff run` and the project's own checks (four-state, scan shift and its self-test, SLVT share, utilization and outline, clock skew and insertion) |
| `make handoff` | `make gds`, then the hand-off views (doc/handoff.rst) |

Set `THREADS` for the flow stages. The detailed router's memory grows with
the share of the block that it has routed, not with its threads, and
reached 47.8 GB in the first iteration of run route_01, so the route stage
needs more than this machine's 47 GB of memory or swap beside it.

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
