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

Routed layout of run route_07 with the eco stage of eco_06 (C1 RTL),
309.4 x 206.3 um, signal metals M2 (blue), M3 (green), M4 (red), M5
(orange), M6 (purple) and M7 (light blue, with the power grid's M7
straps); the open boxes are the four hit-list and two geometry macros.
The picture is generated from the GDS that signoff_07 read, by
flow/route_picture.py (`make picture`).

## Status

The block is **not signed off**. The last whole `signoff run` (signoff_07)
was made on the layout of the C1 RTL: route_07's detailed route with the
eco stage of eco_06, built by the flow of commit `04a26c1`, judged from a
checkout of commit `7177f63`. Its verdict was SIGNOFF FAIL with 26 checks
passed. Timing is met in both modes at every corner (setup +12.4 ps and
hold +3.8 ps at SS, hold +1.7 ps at FF), so the slack check failed only
because its pending row had nothing left under it (the row is now
removed). DRC, LVS and routing pass, as do bench, coverage, mutants,
gate-level runs, equivalence, RTL comparison, crossings, placement, grid,
IR drop, power and parasitics. Two misses remain in the command's
checks: the port skew of core_clk at SS, 61.8 ps against 44.45 ps at 6 of
94 port registers (the seed buffer's slope_x registers arrive early on
this tree), and the slew of 5 scan enable pins of used-mask rows at FF,
0.3213 ns against 0.32 ns. The project's clock check reads core_clk
insertion at 592.5 ps, inside its 600 ps limit, and the register skew at
135.8 ps against 89 ps. Each miss stands in signoff/pending with its
figure, cause and attempts.

The C1 change of the design review (a straight track with one missed
layer forms one seed) is in this layout; it covers a track whose hit
before the gap lies in the first four slots of its layer, and comparing
all 32 slots did not fit the frozen core, so the rest stays open. Its
detailed route took 2 hours with zero violations left (route_07). The
eco stage of `make gds` then took setup at SS from -6.4 to +12.4 ps and
hold from -5.9 to +3.8 ps at SS and from -3.3 to +1.7 ps at FF by swaps
between LVT and SLVT twins, which change no wire, and brought the
latest register's clock from 605.7 to 592.5 ps (eco_06). Its first
version wrote its database after extracting it, which rewrote the routed
wires, and that GDS failed DRC (signoff_06); the extraction now runs in
a session of its own. The buffer ECO with its own route is kept as
`make eco-route`: its router's first iteration covers the whole die
whatever the guides and rose past 46 GB (eco_03). The 1,336 cells that
drive no load (netlist_01) and the four region stall registers that
synthesis merged into one stay listed as deviations.

The tree stage's redesign stays open. The trial tree of cts_06 puts every
register three cells below its group root (a clock gate, a gate clone or
a free-register buffer) and lets the tree builder build only the trunk:
on placement estimates it gave 48.5 ps of skew and 472.6 ps of insertion
at SS, but at global route 114.9 ps, and its hold repair did not
converge. It is built only with `make gds CLOCK_GROUPS=1`.

The RTL was frozen at commit `785633c`, and the outline with it (die
309.42 x 206.28 um, core 305.10 x 201.96 um); the floorplan stage now takes
these as fixed figures. The planned size is 180,000 cells: the
specification's first estimate of 50,000 was corrected after the first
synthesis at 32 hit slots a layer gave 180,569 (size check passed in
signoff_04).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core_clk 889 ps setup at SS, 0.63 V, 100 C | WNS +12.4 ps, TNS 0 (func); TT +64.7 ps, FF +94.5 ps | signoff_07 | met |
| core_clk hold at SS and FF | +3.8 ps at SS, +1.9 ps at TT, +1.7 ps at FF, both modes | signoff_07 | met |
| fab_clk 2.5 ns setup at SS | no failing endpoint | signoff_07 | met |
| Uncertainty 27/8 ps core, 75/8 ps fab | both SDCs pass the sdc check | signoff_07 | met |
| Modes func and scan shift (100 MHz) | shift setup +433.1 ps at SS; shift hold +3.8/+1.9/+1.7 ps at SS/TT/FF | signoff_07 | met |
| hit_* 400 ps in and out | no failing endpoint | signoff_07 | met |
| res_* 578 ps in and out | no failing endpoint; port skew of core_clk 61.8 ps against 44.45 ps (6 of 94 port registers) | signoff_07 | open |
| ahb_* 1.25 ns in and out | no failing endpoint | signoff_07 | met |
| Outline 3:2, long edges north and south | die 309.42 x 206.28 um (63,827 um2), core 305.10 x 201.96 um | signoff_07 | met |
| Starting utilization 53% | 53.37% at the start, 56.2% final (project check) | signoff_07 | met |
| Signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 violations, no open or short; DRC and LVS pass | signoff_07 | met |
| Static IR drop within 3% per rail | passes (ir check) | signoff_07 | met |
| SLVT at most 35% of cells | 22.6% (45,158 of 200,236 cells, project check) | signoff_07 | met |
| About 180,000 cells (synthesis up to 1.5 times) | 180,896 synthesized | signoff_07 | met |
| Worst-case event every 1,100 cycles | 1,026 cycles | signoff_07 bench | met |
| Extender stall share under 4% | 2.53% | signoff_07 bench | met |
| Slew 0.32 ns | 5 pins over at FF, worst 0.3213 ns, one scan enable net | signoff_07 | open |
| Clock slew 60 ps at TT | passes (clocks check) | signoff_07 | met |
| Clock skew and insertion (project limits 89 and 600 ps at SS) | 135.8 ps and 592.5 ps (project check on the extracted layout) | signoff_07 | skew open, insertion met |
| Scan chains shift through | 16 chains, 24,478 flops on the final netlist (project check) | signoff_07 | met |

Closed: the specification, the reference model, the RTL of every unit with
the C1 change, the testbench with the reset and port tests, coverage,
mutants, the four-state reset check, the constraints by mode, the flow to
GDS with a clean route and an eco stage, and the whole sign-off run on it
with timing in both modes at every corner, routing, DRC, LVS, IR drop and
clock slew passing, the scan shift, SLVT share, utilization, clock
insertion, and the hand-off views with their checks. Open: the port skew
of core_clk, the slew of one scan enable net at FF, the register skew of
core_clk, the route of the buffer ECO, C1's slot limit, the router's
memory (47.8 GB with swap, against the aim of 40 GB), the merged stall
registers, and the release run (`make signoff` from a clean checkout),
which has not been made.

### Power

The command judges power at TT on the workload: 68.33 mW (signoff_07),
with the macros at their Liberty's 18.93 mW and the specification's
assumed 16.0 mW at full read rate. The project's own analysis (`make
power-corners`) read the same layout and workload activity at SS, TT and
FF; its TT table is within 0.03 mW of the command's. The macros have a
typical view only, so their Liberty power is the same at every corner and
is an estimate. The table gives mW by unit (signoff_07).

| Unit | SS | TT | FF |
|---|---|---|---|
| SRAM macros (Liberty only) | 18.93 | 18.93 | 18.93 |
| clock tree | 11.68 | 13.98 | 18.96 |
| front (ingest, isolation, staging, seeder) | 9.10 | 9.23 | 11.87 |
| extender | 6.74 | 6.21 | 7.88 |
| fitter | 2.19 | 1.29 | 1.57 |
| top level, stall, resets and repair buffers | 1.12 | 1.19 | 1.59 |
| hit-list read and registers | 1.06 | 1.18 | 1.51 |
| configuration and counters | 0.42 | 0.25 | 0.31 |
| AHB slave | 0.04 | 0.05 | 0.06 |
| total of the instance table | 51.28 | 52.30 | 62.69 |
| with the assumed macro power (16 mW) | 67.28 | 68.30 | 78.69 |
| macro share | 51.9% | 51.1% | 44.4% |

Leakage is 6.42 mW at SS, 1.57 mW at TT and 1.26 mW at FF.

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
runs as well (15 minutes 52 seconds at b54d2c2), and passed in 28 minutes
35 seconds at 7177f63 at the lowest priority beside a sign-off run.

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
`/usr/bin/time`), with swap beside this machine's 47 GB. The eco, finish
and gds stages took 16 min 55 s in route_07, and the whole sign-off run
50 minutes at 12 cores in signoff_07. A route under 40 GB has not been found.

The grt stage runs two sessions. The first (flow/shift_hold.tcl) reads
the shift SDC on the tree's database: it puts buffers before the D pins of
the two reset synchronizers' first stages, whose hold check exists in
shift only, until they have 20 ps of hold slack on placement parasitics,
and then repairs the other shift hold misses with `repair_timing -hold`
and a false hold path from the input ports that only this session reads.
The second (flow/global_route.tcl) routes globally and repairs slew, load,
setup and hold with the functional SDC.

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
earlier capture clock and a later launch clock. Every swap stays only
where its endpoint gains and the session's setup and hold do not get
worse. Drivers of nets over the slew limit go to SLVT at each corner
where that clears the limit. A last SS session judges setup and hold
again and undoes FF and TT swaps, last first, until both stand where the
SS repair left them. Report sessions of both modes at each corner follow.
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
