# MIP-track rejector: sign-off configuration of ECO c1, run in its patched copy

include = "signoff/mtr.limits.toml"
design  = "design.json"

# About 200,000 cells flat, so every tool gets four times its usual time
patience = 4

# The final database, its GDS and netlist, or others with -D database=...
# -D layout=... -D netlist=...
[vars]
database = "build/flow/6_final.odb"
layout   = "build/flow/6_final.gds"
netlist  = "build/flow/1_synth.v"

[files]
synth = "$netlist"
odb   = "$database"
gds   = "$layout"

# Hand-off views of the ECO's layout, committed under eco/c1/views/
[[rebuilt]]
committed = "eco/c1/views/mtr.lef"
built     = "build/flow/views/mtr.lef"

[[rebuilt]]
committed = "eco/c1/views/mtr_*.lib"
built     = "build/flow/views/mtr_*.lib"

# The ECO starts from the released placement and keeps its floorplan. The
# tree, repair and routing stages run again on the patched netlist, so
# placement, netlist and clock tree are not held.
[frozen]
start  = "build/flow/c1_start.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the frozen floorplan of Release 1.1 (die, core, pin shapes and pin order) carries the ECO's added cells"

# Targets of the ECO's function: the worst-case event every 1,100 cycles
# and an extender stall share under 4%
[[goal]]
figure = "bench_max_event_interval_cycles"
max    = 1100

[[goal]]
figure = "bench_max_extender_stall_pct"
max    = 3.99

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mtr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtr_shift.sdc"]

# Inputs that the AHB-Lite slave leaves unread
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are handled beat by beat and protection is not checked, and ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY (Interface, section 4)"

# SRAM macros, with the project's own models
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Scan, added after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# Crossings
# Reset pins, each sampled by a two-flop synchronizer without reset in
# its own domain
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, synchronized in their own domain"

# Configuration bridge, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.bridge_request"]
reason = "bridge request from fab_clk, synchronized in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.bridge_ack"]
reason = "bridge acknowledge from core_clk, synchronized in the fab domain"

# Core reset state, synchronized into the fab domain
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage_1"]
reason = "the core domain's synchronized reset, passed to the AHB slave through its own two-flop synchronizer"

# Bridge words, held stable across the handshake
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.bridge_write", "u_ahb.bridge_word", "u_ahb.bridge_wdata"]
reason = "write flag, address and data stay stable while the request is high, and the core takes them on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_config.bridge_error", "u_config.bridge_rdata"]
reason = "response and read data stay stable while the acknowledge is high, and the AHB slave takes them once the synchronized acknowledge arrives"

# Power
[power]
corner = "TT"
# Feed points under 16 um bumps, each rail's 50 um apart (written by
# flow/power_sources.tcl from the power grid)
sources.VDD = [
    ["M9", 28.860, 19.000], ["M9", 28.860, 25.000], ["M9", 28.860, 31.000],
    ["M9", 18.060, 19.000], ["M9", 18.060, 25.000], ["M9", 18.060, 31.000],
    ["M9", 28.860, 69.000], ["M9", 28.860, 75.000], ["M9", 28.860, 81.000],
    ["M9", 18.060, 69.000], ["M9", 18.060, 75.000], ["M9", 18.060, 81.000],
    ["M9", 28.860, 119.000], ["M9", 28.860, 125.000], ["M9", 28.860, 131.000],
    ["M9", 18.060, 119.000], ["M9", 18.060, 125.000], ["M9", 18.060, 131.000],
    ["M9", 28.860, 169.000], ["M9", 28.860, 175.000], ["M9", 28.860, 181.000],
    ["M9", 18.060, 169.000], ["M9", 18.060, 175.000], ["M9", 18.060, 181.000],
    ["M9", 82.860, 19.000], ["M9", 82.860, 25.000], ["M9", 82.860, 31.000],
    ["M9", 72.060, 19.000], ["M9", 72.060, 25.000], ["M9", 72.060, 31.000],
    ["M9", 82.860, 69.000], ["M9", 82.860, 75.000], ["M9", 82.860, 81.000],
    ["M9", 72.060, 69.000], ["M9", 72.060, 75.000], ["M9", 72.060, 81.000],
    ["M9", 82.860, 119.000], ["M9", 82.860, 125.000], ["M9", 82.860, 131.000],
    ["M9", 72.060, 119.000], ["M9", 72.060, 125.000], ["M9", 72.060, 131.000],
    ["M9", 82.860, 169.000], ["M9", 82.860, 175.000], ["M9", 82.860, 181.000],
    ["M9", 72.060, 169.000], ["M9", 72.060, 175.000], ["M9", 72.060, 181.000],
    ["M9", 126.060, 19.000], ["M9", 126.060, 25.000], ["M9", 126.060, 31.000],
    ["M9", 126.060, 69.000], ["M9", 126.060, 75.000], ["M9", 126.060, 81.000],
    ["M9", 126.060, 119.000], ["M9", 126.060, 125.000], ["M9", 126.060, 131.000],
    ["M9", 126.060, 169.000], ["M9", 126.060, 175.000], ["M9", 126.060, 181.000],
    ["M9", 180.060, 19.000], ["M9", 180.060, 25.000], ["M9", 180.060, 31.000],
    ["M9", 169.260, 19.000], ["M9", 169.260, 25.000], ["M9", 169.260, 31.000],
    ["M9", 180.060, 69.000], ["M9", 180.060, 75.000], ["M9", 180.060, 81.000],
    ["M9", 169.260, 69.000], ["M9", 169.260, 75.000], ["M9", 169.260, 81.000],
    ["M9", 180.060, 119.000], ["M9", 180.060, 125.000], ["M9", 180.060, 131.000],
    ["M9", 169.260, 119.000], ["M9", 169.260, 125.000], ["M9", 169.260, 131.000],
    ["M9", 180.060, 169.000], ["M9", 180.060, 175.000], ["M9", 180.060, 181.000],
    ["M9", 169.260, 169.000], ["M9", 169.260, 175.000], ["M9", 169.260, 181.000],
    ["M9", 223.260, 19.000], ["M9", 223.260, 25.000], ["M9", 223.260, 31.000],
    ["M9", 223.260, 69.000], ["M9", 223.260, 75.000], ["M9", 223.260, 81.000],
    ["M9", 223.260, 119.000], ["M9", 223.260, 125.000], ["M9", 223.260, 131.000],
    ["M9", 223.260, 169.000], ["M9", 223.260, 175.000], ["M9", 223.260, 181.000],
    ["M9", 277.260, 19.000], ["M9", 277.260, 25.000], ["M9", 277.260, 31.000],
    ["M9", 277.260, 69.000], ["M9", 277.260, 75.000], ["M9", 277.260, 81.000],
    ["M9", 277.260, 119.000], ["M9", 277.260, 125.000], ["M9", 277.260, 131.000],
    ["M9", 277.260, 169.000], ["M9", 277.260, 175.000], ["M9", 277.260, 181.000],
]
sources.VSS = [
    ["M9", 48.060, 44.000], ["M9", 48.060, 50.000], ["M9", 48.060, 56.000],
    ["M9", 48.060, 94.000], ["M9", 48.060, 100.000], ["M9", 48.060, 106.000],
    ["M9", 48.060, 144.000], ["M9", 48.060, 150.000], ["M9", 48.060, 156.000],
    ["M9", 102.060, 44.000], ["M9", 102.060, 50.000], ["M9", 102.060, 56.000],
    ["M9", 102.060, 94.000], ["M9", 102.060, 100.000], ["M9", 102.060, 106.000],
    ["M9", 102.060, 144.000], ["M9", 102.060, 150.000], ["M9", 102.060, 156.000],
    ["M9", 156.060, 44.000], ["M9", 156.060, 50.000], ["M9", 156.060, 56.000],
    ["M9", 145.260, 44.000], ["M9", 145.260, 50.000], ["M9", 145.260, 56.000],
    ["M9", 156.060, 94.000], ["M9", 156.060, 100.000], ["M9", 156.060, 106.000],
    ["M9", 145.260, 94.000], ["M9", 145.260, 100.000], ["M9", 145.260, 106.000],
    ["M9", 156.060, 144.000], ["M9", 156.060, 150.000], ["M9", 156.060, 156.000],
    ["M9", 145.260, 144.000], ["M9", 145.260, 150.000], ["M9", 145.260, 156.000],
    ["M9", 199.260, 44.000], ["M9", 199.260, 50.000], ["M9", 199.260, 56.000],
    ["M9", 199.260, 94.000], ["M9", 199.260, 100.000], ["M9", 199.260, 106.000],
    ["M9", 199.260, 144.000], ["M9", 199.260, 150.000], ["M9", 199.260, 156.000],
    ["M9", 253.260, 44.000], ["M9", 253.260, 50.000], ["M9", 253.260, 56.000],
    ["M9", 242.460, 44.000], ["M9", 242.460, 50.000], ["M9", 242.460, 56.000],
    ["M9", 253.260, 94.000], ["M9", 253.260, 100.000], ["M9", 253.260, 106.000],
    ["M9", 242.460, 94.000], ["M9", 242.460, 100.000], ["M9", 242.460, 106.000],
    ["M9", 253.260, 144.000], ["M9", 253.260, 150.000], ["M9", 253.260, 156.000],
    ["M9", 242.460, 144.000], ["M9", 242.460, 150.000], ["M9", 242.460, 156.000],
    ["M9", 307.260, 44.000], ["M9", 307.260, 50.000], ["M9", 307.260, 56.000],
    ["M9", 296.460, 44.000], ["M9", 296.460, 50.000], ["M9", 296.460, 56.000],
    ["M9", 307.260, 94.000], ["M9", 307.260, 100.000], ["M9", 307.260, 106.000],
    ["M9", 296.460, 94.000], ["M9", 296.460, 100.000], ["M9", 296.460, 106.000],
    ["M9", 307.260, 144.000], ["M9", 307.260, 150.000], ["M9", 307.260, 156.000],
    ["M9", 296.460, 144.000], ["M9", 296.460, 150.000], ["M9", 296.460, 156.000],
]
