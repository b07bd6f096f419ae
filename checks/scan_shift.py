#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "mtr"
BENCH = "mtr_scan_tb"
EXTRA_SHIFTS = 64
TOGGLE_PROBABILITY = 1 / 16
PATTERN_SEED = 7

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PROJECT_MODELS = [
    "checks/scan_cells.sv",
    "tb/cells/ICGx1_ASAP7_75t_L.sv",
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeram_256x64.sv",
]
CONTROL_PORTS = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en"]

CHAIN_HEADER = re.compile(r"chain (\d+) clock (\S+) length (\d+)$")
MODULE = re.compile(r"^[ \t]*module[ \t]+(\S+)", re.M)
PORT = re.compile(r"^[ \t]*(input|output|inout)[ \t]+(?:\[(\d+):(\d+)\][ \t]+)?(\w+)[ \t]*;", re.M)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DEFINED_MODULE = re.compile(r"^(?:[ \t]*module[ \t]+|`SCAN_FLOP\()(\w+)", re.M)
LIBRARY_CELL = re.compile(r"^([ \t]*)([A-Za-z_]\w*_ASAP7_75t_(?:L|SL))(?=[ \t])", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


def log(message, handle):
    print(message)
    handle.write(message + "\n")
    handle.flush()


# ============================================================================
# Inputs
# ============================================================================

def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


def read_chains(path):
    chains = []
    for number, raw in enumerate(read_text(path, "chain record").splitlines(), 1):
        if not raw.strip():
            continue
        header = CHAIN_HEADER.match(raw)
        if header:
            if int(header.group(1)) != len(chains):
                raise CheckError(f"chain record line {number}: chain {header.group(1)} out of order")
            chains.append({"clock": header.group(2), "length": int(header.group(3)), "flops": []})
        elif raw.startswith("  ") and len(raw.split()) == 1 and chains:
            # The record keeps the database's escapes, the netlist does not.
            chains[-1]["flops"].append(raw.strip().replace("\\", ""))
        else:
            raise CheckError(f"chain record line {number} not understood: {raw.strip()}")

    if not chains:
        raise CheckError(f"chain record {path} holds no chain")
    seen = set()
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"chain {index} is recorded with length {chain['length']} but lists {len(chain['flops'])} flops")
        if chain["length"] < 1:
            raise CheckError(f"chain {index} is empty")
        for flop in chain["flops"]:
            if flop in seen:
                raise CheckError(f"flop {flop} stands in the chain record twice")
            seen.add(flop)
    return chains


def read_netlist(text):
    modules = MODULE.findall(text)
    if modules != [TOP]:
        raise CheckError(f"netlist must hold the flat module {TOP} alone, found {', '.join(modules) or 'no module'}")
    if len(re.findall(r"^[ \t]*endmodule\b", text, re.M)) != 1:
        raise CheckError(f"netlist module {TOP} has no single endmodule")

    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
        if msb and int(lsb) != 0:
            raise CheckError(f"port {name} does not end at bit 0")

    cells = {}
    scan_flops = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        cells[master] = cells.get(master, 0) + 1
        if master.startswith("SDFH"):
            scan_flops[name.lstrip("\\")] = match
    return ports, cells, scan_flops


def compare_record(chains, ports, scan_flops):
    for port in CONTROL_PORTS:
        if ports.get(port) != ("input", 1):
            raise CheckError(f"netlist has no one-bit input {port}")
    if ports.get("scan_in") != ("input", len(chains)) or ports.get("scan_out") != ("output", len(chains)):
        raise CheckError(f"the record has {len(chains)} chains, the netlist's scan_in and scan_out are "
                         f"{ports.get('scan_in', ('', 0))[1]} and {ports.get('scan_out', ('', 0))[1]} bits wide")

    recorded = set()
    for index, chain in enumerate(chains):
        recorded.update(chain["flops"])
        missing = [flop for flop in chain["flops"] if flop not in scan_flops]
        if missing:
            raise CheckError(f"chain {index}: {len(missing)} recorded flops are no scan flops of the netlist, first {missing[0]}")
    unchained = sorted(set(scan_flops) - recorded)
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops of the netlist are in no chain, first {unchained[0]}")


# ============================================================================
# Simulation models
# ============================================================================

def model_names(paths):
    names = set()
    for path in paths:
        names.update(DEFINED_MODULE.findall(read_text(path, "model")))
    return names


# Cells without a project model are simulated with the kit's RVT model of
# the same function, since the kit has no LVT or SLVT models. The master
# names are changed only in the simulation copy of the netlist.
def map_cells(cells, project, kit):
    mapping = {}
    unmodelled = []
    for master in sorted(cells):
        if master in project:
            continue
        rvt = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if rvt in kit:
            mapping[master] = rvt
        else:
            unmodelled.append(f"{master} ({cells[master]})")
    if unmodelled:
        raise CheckError(f"no simulation model for {', '.join(unmodelled)}")
    return mapping


def write_simulation_netlist(text, mapping, path):
    renamed = LIBRARY_CELL.sub(lambda match: match.group(1) + mapping.get(match.group(2), match.group(2)), text)
    path.write_text(renamed)


# ============================================================================
# Tool runs
# ============================================================================

# A run is killed with its process group when it passes the time limit. The
# peak memory is the largest resident set of the run and its children.
def run_tool(command, log_path, limit):
    start = time.monotonic()
    with open(log_path, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error.strerror}")
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - start > limit:
                os.killpg(process.pid, signal.SIGKILL)
                os.wait4(process.pid, 0)
                raise CheckError(f"{command[0]} timed out after {limit} s, log in {log_path}")
            time.sleep(0.2)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        raise CheckError(f"{command[0]} exited with {code}, log in {log_path}")
    return seconds, usage.ru_maxrss / 1024.0 ** 2


# ============================================================================
# Response
# ============================================================================

def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


# Find the delay and polarity at which scan_out repeats scan_in, nearest to
# the recorded length first. X samples are left out of the comparison.
def diagnose(inputs, outputs, length, inverting):
    count = len(inputs)
    input_word = bits_to_int(inputs)
    output_word = bits_to_int([1 if bit == "1" else 0 for bit in outputs])
    known = bits_to_int([1 if bit in "01" else 0 for bit in outputs])
    everything = (1 << count) - 1

    def follows(delay, polarity):
        window = (everything >> (delay - 1)) << (delay - 1)
        if bin(window & known).count("1") < EXTRA_SHIFTS:
            return False
        expected = (input_word << (delay - 1)) ^ (window if polarity else 0)
        return (output_word ^ expected) & window & known == 0

    for delay in sorted(range(1, count + 1), key=lambda value: (abs(value - length), value)):
        for polarity in (inverting, not inverting):
            if follows(delay, polarity):
                return delay, polarity
    return None


def polarity_name(inverting):
    return "inverted" if inverting else "not inverted"


def check_chain(inputs, outputs, length):
    inverting = length % 2 == 1
    flushed = outputs[length - 1:]
    unknown = [index for index, bit in enumerate(flushed) if bit not in "01"]
    wrong = [index for index, bit in enumerate(flushed)
             if bit in "01" and int(bit) != inputs[index] ^ inverting]
    if not unknown and not wrong:
        return None

    found = diagnose(inputs, outputs, length, inverting)
    if found and found != (length, inverting):
        delay, polarity = found
        return (f"scan_out repeats scan_in after {delay} shifts {polarity_name(polarity)}, "
                f"the record gives {length} shifts {polarity_name(inverting)}")
    if unknown:
        return f"scan_out is unknown at shift {length + unknown[0]}, after the chain of {length} flops was flushed"
    values = set(bit for bit in flushed if bit in "01")
    if len(values) == 1:
        return f"scan_out is stuck at {values.pop()} after the chain of {length} flops was flushed"
    return (f"scan_out differs from scan_in at shift {length + wrong[0]} and {len(wrong) - 1} later shifts, "
            f"and follows it at no delay")


# ============================================================================
# Planted fault for the self-test
# ============================================================================

def skip_flop(text, chains, chain, path):
    if chain >= len(chains) or chains[chain]["length"] < 3:
        raise CheckError(f"chain {chain} is missing or too short to skip a flop")
    flops = chains[chain]["flops"]
    middle = len(flops) // 2
    ports, _, scan_flops = read_netlist(text)
    compare_record(chains, ports, scan_flops)
    skipped = scan_flops[flops[middle]]
    follower = scan_flops[flops[middle + 1]]
    source = dict(PIN.findall(skipped.group(3)))["SI"]

    statement = follower.group(0)
    rewired, count = re.subn(r"\.SI\s*\(\s*(\\\S+|[^()\s]*)\s*\)", lambda match: f".SI({source} )", statement)
    if count != 1:
        raise CheckError(f"flop {flops[middle + 1]} has no single SI pin")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text[:follower.start()] + rewired + text[follower.end():])
    print(f"chain {chain}: flop {flops[middle + 1]} now takes SI from the net of {flops[middle]}, "
          f"so the chain is {len(flops) - 1} flops long")


# ============================================================================
# Main
# ============================================================================

def check(arguments, output, report):
    # Record against netlist
    chains = read_chains(arguments.chains)
    text = read_text(arguments.netlist, "netlist")
    ports, cells, scan_flops = read_netlist(text)
    compare_record(chains, ports, scan_flops)
    flop_count = sum(chain["length"] for chain in chains)
    log(f"netlist {arguments.netlist}: {sum(cells.values()):,} cells, {len(scan_flops):,} scan flops", report)
    log(f"record  {arguments.chains}: {len(chains)} chains, {flop_count:,} flops, "
        f"longest {max(chain['length'] for chain in chains):,}", report)

    # Simulation copy of the netlist
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit_paths = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell" / name for name in KIT_MODELS]
    project_paths = [ROOT / name for name in PROJECT_MODELS]
    mapping = map_cells(cells, model_names(project_paths), model_names(kit_paths))
    netlist_copy = output / "netlist.v"
    write_simulation_netlist(text, mapping, netlist_copy)

    # Each chain's input toggles at random with a probability of 1/16 per
    # shift. The run time grows with the number of flops that toggle, and a
    # delay of one shift still shows at about a hundred toggles per chain.
    shifts = 2 * max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    generator = random.Random(PATTERN_SEED)
    word = generator.getrandbits(len(chains))
    stimulus = []
    for _ in range(shifts):
        for index in range(len(chains)):
            if generator.random() < TOGGLE_PROBABILITY:
                word ^= 1 << index
        stimulus.append(word)
    stimulus_path = output / "stimulus.hex"
    response_path = output / "response.txt"
    stimulus_path.write_text("".join(f"{word:04x}\n" for word in stimulus))
    response_path.unlink(missing_ok=True)

    # Compile and shift
    image = output / "scan.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH,
                       str(ROOT / "checks/mtr_scan_tb.sv"), str(netlist_copy),
                       *[str(path) for path in project_paths], *[str(path) for path in kit_paths]]
    seconds, memory = run_tool(compile_command, output / "compile.log", arguments.timeout)
    log(f"compile    {seconds:7.1f} s  peak {memory:5.2f} GB", report)

    simulate_command = ["vvp", "-n", str(image), f"+stimulus={stimulus_path}", f"+response={response_path}"]
    seconds, memory = run_tool(simulate_command, output / "simulate.log", arguments.timeout)
    log(f"simulation {seconds:7.1f} s  peak {memory:5.2f} GB  {shifts:,} shifts", report)
    if f"SCAN BENCH done {shifts} shifts" not in read_text(output / "simulate.log", "simulation log"):
        raise CheckError(f"the testbench did not finish its {shifts} shifts, log in {output / 'simulate.log'}")

    # Compare every chain
    samples = read_text(response_path, "response").split()
    if len(samples) != shifts or any(len(sample) != len(chains) for sample in samples):
        raise CheckError(f"response {response_path} has {len(samples)} samples of the wrong form, {shifts} expected")

    failures = []
    for index, chain in enumerate(chains):
        inputs = [(word >> index) & 1 for word in stimulus]
        outputs = [sample[len(chains) - 1 - index].lower() for sample in samples]
        problem = check_chain(inputs, outputs, chain["length"])
        if problem:
            failures.append(f"chain {index}: {problem}")
            log(f"chain {index:2d}  {chain['clock']:8s} {chain['length']:5d} flops  FAIL  {problem}", report)
        else:
            log(f"chain {index:2d}  {chain['clock']:8s} {chain['length']:5d} flops  pass", report)

    if failures:
        more = f" (and {len(failures) - 1} more chains)" if len(failures) > 1 else ""
        raise CheckError(failures[0] + more)
    return f"SCAN SHIFT PASS {len(chains)} chains, {flop_count:,} flops"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the gate netlist.")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan/shift")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run in seconds")
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN", help="write a netlist with one flop of CHAIN bypassed")
    parser.add_argument("--write", type=Path, help="netlist written by --skip-flop")
    arguments = parser.parse_args()

    if arguments.skip_flop is not None:
        if not arguments.write:
            parser.error("--skip-flop needs --write")
        try:
            skip_flop(read_text(arguments.netlist, "netlist"), read_chains(arguments.chains), arguments.skip_flop, arguments.write)
        except (CheckError, OSError) as error:
            print(f"scan_shift.py: {error}")
            return 1
        return 0

    output = Path(os.path.abspath(arguments.out))
    output.mkdir(parents=True, exist_ok=True)
    with open(output / "scan_shift.log", "w") as report:
        try:
            verdict = check(arguments, output, report)
            code = 0
        except CheckError as error:
            verdict = f"SCAN SHIFT FAIL {error}"
            code = 1
        except OSError as error:
            verdict = f"SCAN SHIFT FAIL {error}"
            code = 1
        log(verdict, report)
    return code


if __name__ == "__main__":
    sys.exit(main())
