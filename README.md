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

Routed layout of Release 1.2 (run eco_c1_05, ECO c1 on Release 1.1),
309.4 x 206.3 um, signal metals M2 (blue), M3 (green), M4 (red), M5
(orange), M6 (purple) and M7 (light blue, with the power grid's M7
straps); the open boxes are the four hit-list and two geometry macros.
The picture is generated from eco_c1_05's GDS by flow/route_picture.py,
with the command of `make c1-picture`.

## Status: Release 1.2

Release 1.2 is Release 1.1 with ECO c1: a hit without a partner takes
the seeded mark from a marked hit in any slot of the layer two back, in
both of the seeder's paths, so a straight track with one missed layer
forms one seed and counts once wherever its hits sit (Specification,
sections 4 and 11.1; design review C1). Release 1.1, the signed-off
release, searches only the first four slots of that layer, so there a
straight track whose hit before the gap sits in slot 4 or above can
count twice.

The RTL, model and test change is the patch `eco/c1/c1.patch`; the
frozen RTL and flow scripts are Release 1.1's and are not edited. `make
signoff` builds Release 1.1's frozen stages through placement, copies the
project into `build/c1/src` with the patch applied, synthesizes the copy
with the frozen synthesis, and runs two ECO stages there:

- eco/c1/patch.tcl on the released placed database (`c1-place`): it adds
  the 812 new registers, the new logic of the 64 changed mark registers
  and 5,051 copied cells (eco/c1/plan.py finds them by comparing the two
  synthesized netlists), removes 150 dead cells, spreads the placement
  again from where it stands with every port cell held at its released
  position, joins each new flop to the chain of its nearest flop and
  repairs timing;
- eco/c1/fix.tcl on the frozen global route (`c1-grt`): hold buffers at
  each scan chain head under 40 ps at FF, a repeater on each single-load
  net over 60 um above 75% of its capacitance limit, and a twin for each
  clock gate whose worst clock pin reads over 48 ps at TT
  (eco/c1/leaves.tcl), all on global-route parasitics.

The frozen tree, global-route, route, eco, finish and gds stages, the
views and the sign-off run in the copy, judged by signoff/mtr_c1.toml:
the same locked limits, a `[frozen]` table that holds the ports, pin
shapes, pin order and outline of the released placement, and goals on
the worst-case event interval and the stall share. The floorplan is
Release 1.1's, so the start utilization stays 53.37%.

Release 1.2 is the layout of run eco_c1_05 (runs/eco_c1_05.rst), built
in the copy from the files of `6aa7e3f` on an empty build folder of a new
machine. Its whole sign-off ran in the copy with the run's own hand-off
views, which the commit named below holds in eco/c1/views, and gave
**SIGNOFF PASS** (29 checks passed; lock, antenna, levels, faults and record
not applicable). The project's scripts passed on the layout: the
layout checks (four-state, scan shift and its self-test, SLVT share,
utilization, clock skew and insertion), and the view checks (LEF,
netlist and SPEF, Liberty at SS and FF with every one of 568 arcs within
2 ps of flat timing, SDC views in both modes) with their self-tests on
planted faults. The 178 port cells stand where Release 1.1 put them
(one moved 0.54 um by the last legalization), which is what the Liberty
check needed.

Release 1.2 is **not yet signed off**, since no single `make signoff`
from a clean checkout on an empty build folder has given that verdict:
the layout was built by four makes in one clone, each started again
after a commit that mended the fault that had stopped the last
(runs/eco_c1_05.rst), and the sign-off ran with the views committed after
they were written, as for Release 1.1. Every stage ran on the inputs that
`6aa7e3f` gives it, but the layout has not been built twice, so a
rebuild may still give views that differ from the committed ones.
Release 1.1 stays the signed-off release, with the defect above.

| Target (specification) | Release 1.2 (eco_c1_05) | Release 1.1 (release_04) | State |
|---|---|---|---|
| core_clk 889 ps setup at SS, 0.63 V, 100 C | +7.1 ps, TNS 0 (func) | +7.5 ps, TNS 0 | met |
| core_clk hold at SS, TT and FF, both modes | +11.8, +5.8, +0.3 ps | +17.0, +9.7, +1.9 ps | met |
| fab_clk 2.5 ns setup at SS | no failing endpoint | no failing endpoint | met |
| Uncertainty 27/8 ps core, 75/8 ps fab | sdc check passes | passes | met |
| Modes func and scan shift (100 MHz) | shift setup +478.1 ps at SS; shift hold as in function | +435.5 ps | met |
| hit_* 400 ps, res_* 578 ps, ahb_* 1.25 ns in and out | no failing endpoint | no failing endpoint | met |
| Port registers near the mean (port skew 44.45 ps) | 19.5 ps | 36.1 ps | met |
| core_clk register skew at SS, project check (89 ps) | 65.8 ps | 72.9 ps | met |
| core_clk insertion at SS (600 ps) | 373.9 ps | 379.6 ps | met |
| Clock slew 60 ps at TT | 40.4 ps | 43.4 ps | met |
| Slew 0.32 ns, load and fanout, both modes, every corner | none over (worst slew 312.9 ps at SS, worst load 19.58 fF against 23.04 fF at FF) | none over | met |
| Outline 3:2, long edges north and south | die 309.42 x 206.28 um, core 305.10 x 201.96 um, held by the [frozen] table | same | met |
| Starting utilization 53% | 53.37% start (Release 1.1's floorplan), 57.2% after the ECO | 53.37%, 55.9% | met |
| Signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations; routing, DRC and LVS checks pass | same | met |
| Static IR drop within 3% per rail | 1.79% on VSS (12.5 mV), 0.79% on VDD | 1.77% | met |
| SLVT at most 35% of cells | 22.5% (44,841 of 199,029) | 23.0% | met |
| About 180,000 cells (synthesis up to 1.5 times) | 186,878 synthesized (patched copy), 199,029 placed | 180,896 synthesized, 193,790 placed | met |
| Worst-case event every 1,100 cycles; extender stall under 4% | 1,026 cycles; 2.53% (bench of the patched copy, goals) | same | met |
| Scan chains shift through | 16 chains, 25,290 flops (project check) | 24,478 flops | met |
| Hand-off models within 2 ps of flat timing (project check) | 568 of 568 arcs at SS and FF | pass | met |
| Power at TT | 68.48 mW on the workload | 68.16 mW | reported |

Figures are those of eco_c1_05's whole sign-off run and project checks
(runs/eco_c1_05.rst; layout built from the files of `6aa7e3f`, its views
and sign-off record committed at `470e208`) and release_04's
(`a6545d4`, runs/release_04.rst).

What is open:

- **Repeatability.** Release 1.0 repeated route_08 exactly, but release_04
  and route_11, which ran the same flow scripts on equal databases up to
  the tree, differ in the global-route guides of two nets
  (`u_front.u_seeder/_02639_` and `u_front.u_seeder/net19764`) and from
  there in the whole detailed route (32,544 against 32,699 violations
  after the router's first iteration). A rebuild from a clean checkout on
  a new machine (run rebuild_01) repeated route_11: its router's
  violations and its Liberty models equal route_11's byte for byte, so its
  rebuilt check failed against Release 1.1's committed models (release_04's,
  3 entries at FF and 7 at SS), while every other check passed. A second
  global-route stage run beside it from a copy of its tree database gave
  the same guides on all 195,043 nets. Release 1.1's layout is therefore
  the outlier of four global routes, and the cause is not found; the
  global router has known non-determinism of this kind (OpenROAD issue
  "Global route non-determinism in sky130hd/microwatt").
- **Router memory.** The router peaked at 47,817 MB in release_04 and at
  47,837 MB in eco_c1_05 (with 4.1 GB of swap in use), so the
  route needs swap beside a 47 GB machine (a 32 GB swap file was added to
  each machine here, and rebuild_01's router peaked at 47,810 MB with up to
  4.4 GB of it in use); the route stage stops at once with the figures on a
  machine without enough memory and swap. Three attempts missed or are not yet a
  whole route: 5-gcell workers (41.6 GB, first iteration), 4-gcell
  workers (35.4 to 37.6 GB on a shared machine, first iteration, half
  again as many violations), and in mem_02 the M1 to M2 rail vias at a
  0.54 um cut pitch, which routed iterations 0 to 2 exactly as route_11
  did, at a peak of 38,873 MB at 7 threads, and iteration 0 at 40,306 MB
  at the stage's 14 threads (the stock grid: 47,825 MB). That grid is not
  in the flow yet: it needs its own whole run with IR drop and DRC
  judged.
- **Clean build of Release 1.2.** One uninterrupted `make signoff` from a
  clean checkout on an empty build folder has not been run, and the
  layout has not been built twice (above). A rebuild that repeats
  eco_c1_05 would pass the sign-off with the committed views; one whose
  global route differs, as Release 1.1's did (below), would fail the
  rebuilt check on the models.
- **Hold at FF.** The worst hold slack of Release 1.2 at FF is +0.3 ps in
  both modes, after the eco stage's hold round; the scan chain heads read
  40.6 ps or more at FF on global-route parasitics after eco/c1/fix.tcl's
  17 buffers.
- **Thresholds of eco/c1/fix.tcl.** Its edits follow figures read on
  global-route parasitics, with margins taken from eco_c1_02's sign-off:
  the net of `u_extender/_4332_` read 80.2% of its capacitance limit
  there and 101.8% at eco_c1_02's sign-off, and no clock gate was over
  48 ps at TT (worst 45.8 ps) in eco_c1_05, so that edit made no twin.
  The margins have been measured on these two layouts only.
- **Scan chain lengths.** Each of the ECO's 812 new flops joined the chain
  of its nearest flop, so the chains are 1,625 to 1,844 flops long where
  Release 1.1's were of equal count (Integration Notes, section 7); the
  longest sets the shift time.
- The older items remain: hold at FF in Release 1.1 is met by 1.9 ps only;
  the route of the buffer ECO
  (`make eco-route`, flow/eco.tcl, last changed at `20b023c`, run eco_03),
  which stays outside `make gds` and CI and runs on Release 1.1's routed
  build, and the merged stall registers.

## Releases

| Release | Built by | Run | Verdict |
|---|---|---|---|
| 1.2 | `make signoff` (ECO c1 in the copy `build/c1/src`) on an empty build folder from the files of `6aa7e3f`, in four makes on one clone that each began where a mended fault had stopped the last; its views, `eco/c1/signoff.csv` and picture are committed at `470e208`; not yet built twice | eco_c1_05 | SIGNOFF PASS (29 passed) with its committed views; layout checks, view checks and their self-tests pass; not signed off until one make signoff from a clean checkout gives it |
| 1.1 | `make signoff` from a clean checkout of `a6545d4` (layout, views); its models and `runs/signoff.csv` are committed at `03f9d8d` | release_04 | SIGNOFF FAIL at `a6545d4` on rebuilt only; SIGNOFF PASS at `03f9d8d` (29 passed). A rebuild (rebuild_01) gave route_11's layout and failed rebuilt against these models |
| 1.0 | `make signoff` from a clean checkout of `b578fca` (with a 32 GB swap file) | release_02 | SIGNOFF OPEN: slew at 3 pins at SS and 23 at FF; project clock check 129.4 ps |

A release is rebuilt from a clean checkout of its commit with

    /usr/bin/time -v make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

and took 5 h 31 min for Release 1.0 (release_02 repeated on a second
machine) and 4 h 33 min for Release 1.1 (release_04; 4 h 42 min for its
rebuild rebuild_01). The flow stages repeat exactly only at these thread
counts, and Release 1.1's global route not always (above). The RTL was frozen at commit `785633c`,
with the C1 change of the design review on top. The planned size is
180,000 cells: the specification's first estimate of 50,000 was corrected
after the first synthesis at 32 hit slots a layer gave 180,569.

Closed: the specification, the reference model, the RTL of every unit with
the C1 change, the testbench with the reset and port tests, coverage,
mutants, the four-state reset check, the constraints by mode, the flow to
GDS with an eco stage, the release runs from a clean checkout, the
hand-off views with their checks (the SDC views stand alone), and on
Release 1.1's layout timing in both modes at every corner, the port
window, the register skew and insertion of core_clk, every electrical
limit, routing, DRC, LVS, IR drop and clock slew; and ECO c1: its
function (the search of every slot, its case, the model and the
equivalence of its layout's netlist) and Release 1.2's layout against
every target of the sign-off command and the project's layout and view
checks (eco_c1_05). Open: the items above.

## Power

The command judges power at TT on the workload: 68.48 mW in Release 1.2
(eco_c1_05, 14.87 mW of it the clock network), 68.16 mW in Release 1.1 (release_04, 15.16 mW of it the clock
network) and 68.23 mW in Release 1.0 (release_02, clock network 15.27 mW), with the macros at their
Liberty's 18.93 mW and the specification's assumed 16.0 mW at full read
rate. The project's own analysis by unit was not run on Release 1.2; the
table below is Release 1.1's. That analysis (`make power-corners
POWER_REFERENCE=build/signoff/mtr/power/instances.tsv`, run in
release_04's checkout after its sign-off had written the workload
activity; 7 min 29 s) read Release 1.1's final database, its SPEF and
that activity at SS, TT and FF; its TT instance table (52.13 mW) is within
0.03 mW of the command's (52.16 mW). The macros have a typical view only,
so their Liberty power is the same at every corner and is an estimate. The
table gives mW by unit for Release 1.1 (release_04), with Release 1.0's TT
figures (release_02) beside it.

| Unit | SS | TT | FF | TT, Release 1.0 |
|---|---|---|---|---|
| SRAM macros (Liberty only) | 18.93 | 18.93 | 18.93 | 18.93 |
| front (ingest, isolation, staging, seeder) | 9.29 | 9.35 | 12.15 | 9.24 |
| clock tree buffers | 9.14 | 11.56 | 15.46 | 13.94 |
| extender | 8.30 | 8.11 | 10.48 | 6.24 |
| fitter | 2.57 | 1.66 | 2.12 | 1.32 |
| hit-list read and registers | 1.45 | 1.68 | 2.19 | 1.18 |
| configuration and counters | 0.66 | 0.48 | 0.68 | 0.27 |
| top level, stall, resets and repair buffers | 0.44 | 0.32 | 0.40 | 1.04 |
| AHB slave | 0.04 | 0.05 | 0.06 | 0.05 |
| total of the instance table | 50.83 | 52.13 | 62.46 | 52.20 |
| with the assumed macro power (16 mW) | 66.83 | 68.13 | 78.46 | 68.20 |
| macro share | 52.3% | 51.3% | 44.5% | 51.2% |

Leakage is 6.17 mW at SS, 1.54 mW at TT and 1.24 mW at FF (Release 1.0:
6.33, 1.56 and 1.25 mW). A cell counts to the unit whose name it carries
(scripts/power_by_unit.py). The clock tree row holds the tree's own
buffers; the clock gates and, in Release 1.1, their 1,566 clones count to
their units, so part of the clock network moved from that row into the
units' rows, and the command's clock network figure (15.27 to 15.16 mW) is
the one to compare.

## Size and HIT_SLOTS

HIT_SLOTS is 32. The placed cell count by unit of Release 1.1
(release_04), with repair buffers and without the 6,582 tap cells, is
given below. It was not counted again for Release 1.2, whose ECO added 812
flops and about 5,900 cells to the front (seeder and stage).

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
--early` on the placed database, and then in ECO c1's patched copy the
model tests, the four-state run, `signoff run signoff/mtr_c1.toml --only
lock,design,bench,coverage,mutants` and the random-start bench runs
(`make c1-ci`). CI's placement (`PLACE_REPAIR=0`, set by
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
the lowest priority beside release_03's synthesis and placement, in
16 minutes 17 seconds at 641547c beside route_11's view checks, and in
17 minutes 0 seconds at e9914f8 at the lowest priority beside a whole
sign-off run, with a PATH that led to Debian's python3, which refused pip
(`.ci/run` then installed python3-pytest from apt), in 14 minutes 18
seconds at 770ebf9, in 16 minutes 4 seconds at 29111eb beside rebuild_01's
global route on a new machine, in 19 minutes 58 seconds at 6cb1f2c, and
with the ECO's checks in 27 minutes 21 seconds at 68cb141 at the lowest
priority beside the tree stage and global route of ECO c1's first run,
in 38 minutes 41 seconds at 0617e21, in 20 minutes 32 seconds at
4a24022 at the lowest priority beside the views and sign-off of run
eco_c1_03, in 17 minutes 28 seconds at 13f54eb beside eco_c1_04's
view checks, and in 23 minutes 56 seconds at 6aa7e3f at the lowest
priority beside the eco, finish and views stages of eco_c1_05.

Other targets:

| Target | Work |
|---|---|
| `make gds` | the flow stages synth, floorplan, pdn, scan, place, cts, grt, route, eco, finish and gds, each run again only when the content of its inputs changes |
| `make signoff` | the release, Release 1.2: `make place`, then `make c1-signoff` |
| `make c1-signoff` | the patched copy in `build/c1/src` (`c1-src`), its synthesis (`c1-synth`), the ECO stage on this build's placement (`c1-place`, run in the copy), then in the copy the frozen tree and global-route stages, the ECO's edits of the global route (`c1-grt`, eco/c1/leaves.tcl and eco/c1/fix.tcl), the frozen stages from the route to the GDS and `signoff-layout` with signoff/mtr_c1.toml |
| `make signoff-layout` | `make gds`, the hand-off views, then the whole `signoff run` of `SIGNOFF_CONFIG` (signoff/mtr.toml unless given), the project's own checks (four-state, scan shift and its self-test, SLVT share, utilization and outline, clock skew and insertion) and the view checks; Release 1.1's sign-off at this commit |
| `make c1-update`, `make c1-picture` | the copy's hand-off views and sign-off record to eco/c1/, and the README's picture from the copy's GDS |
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
route took 1 h 49 min and the eco, finish and gds stages 22 minutes. In
release_04 (Release 1.1) it peaked at 47,817 MB with up to 10.7 GB of
swap in use. A route under 40 GB has not been found: with the M1 to M2
rail vias at a 0.54 um cut pitch the router's iterations 0 to 2 peaked
at 38,873 MB at 7 threads and routed exactly as with the stock grid, and
its iteration 0 at 14 threads peaked at 40,306 MB against 47,825 MB
(mem_02), but that grid is not in the flow. Every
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
The second (flow/global_route.tcl) first buffers, at the driver, every
register pin whose hold from an input port is under 25 ps on placement
parasitics (flow/port_hold.tcl, hold_01; 97 pins took 213 buffers in
release_04), then routes globally and repairs slew, load, setup and hold
with the functional SDC. Since commit `6fc68d4` it repairs slew with a
margin of 25% (15% before) and again after the setup and hold repair,
because on route_08 long nets read up to 1.45 times their estimated wire
capacitance once extracted (grt_06); route_11 and release_04 ended with no
slew, load or fanout miss at any corner.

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
