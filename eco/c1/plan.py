#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plan.py : functional patch from the resynthesized netlist
# ----------------------------------------------------------------------------
"""Write the database edits that turn the released netlist into the patched one.

Both synthesized netlists are flattened with the database's instance names.
Every net gets a structural signature: its driver cell and pin over the
signatures of the driver's inputs, down to registers, clock gates, macros,
ports and constants. A register, clock gate, macro or output port of the
patched netlist whose input signature is not the released one's is a
target. Its fan-in cone is copied into the database, and the copy stops at
every net whose signature the released netlist also has, where it connects
to that net's driver in the database.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)x[0-9]+[a-z]*_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$")
TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[{}()\[\],.:;=]")


# ============================================================================
# LEF pin directions
# ============================================================================

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# ============================================================================
# Liberty functions
# ============================================================================

def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("*", "&").replace("+", "|")
    while "!" in expression:
        expression = re.sub(r"!\s*([A-Za-z_][A-Za-z0-9_]*|[01])", r"N(\1)", expression)
        expression = re.sub(r"!\s*\(", "N(", expression)
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: m.group(1) if m.group(1) == "N" else f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "M", expression)
    return eval(f"lambda v, N, M: {expression}")


# ============================================================================
# Netlist parsing
# ============================================================================

class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.ranges = {}
        self.directions = {}
        self.cells = []
        self.assigns = []


def strip(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else format(int(d, 16), "04b") for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        raise ValueError(f"constant {token}")
    bits = bits.rjust(width, "0")[-width:]
    return [("const", b.lower()) for b in bits]


def expression_bits(tokens, position, module):
    """Bits of one expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression_bits(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)], position
    span = module.ranges.get(name)
    if span is None:
        return [(name, None)], position
    high, low = span
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)], position


def parse_netlist(path):
    with open(path) as handle:
        text = strip(handle.read())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        header = TOKEN.findall(statements[0])
        name = header[0][1:] if header[0].startswith("\\") else header[0]
        ports = [t[1:] if t.startswith("\\") else t for t in header[2:-1] if t != ","]
        module = Module(name, ports)
        pending = []
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                position = 1
                span = None
                if tokens[1] == "[":
                    span = (int(tokens[2]), int(tokens[4]))
                    position = 6
                signal = tokens[position]
                signal = signal[1:] if signal.startswith("\\") else signal
                if span:
                    module.ranges[signal] = span
                if tokens[0] != "wire":
                    module.directions[signal] = tokens[0]
            else:
                pending.append(tokens)
        for tokens in pending:
            if tokens[0] == "assign":
                left, position = expression_bits(tokens, 1, module)
                right, _ = expression_bits(tokens, position + 1, module)
                module.assigns.append((left, right))
                continue
            kind = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
            instance = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            connections = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    connections[pin] = []
                    position += 4
                else:
                    bits, position = expression_bits(tokens, position + 3, module)
                    connections[pin] = bits
                    position += 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module.cells.append((kind, instance, connections))
        modules[name] = module
    return modules


# ============================================================================
# Flattening
# ============================================================================

def escape(component):
    return component.replace("[", "\\[").replace("]", "\\]")


class Flat:
    def __init__(self, modules, top, lef):
        self.parent = []
        self.cells = {}
        self.ports = {}
        self.constants = {}
        self.lef = lef
        module = modules[top]
        portmap = {}
        for port in module.ports:
            span = module.ranges.get(port)
            indices = [None] if span is None else range(min(span), max(span) + 1)
            for index in indices:
                net = self.new()
                portmap[(port, index)] = net
                self.ports[net] = (port, index, module.directions[port])
        self.flatten(modules, module, [], portmap)
        self.finish()

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new()
        return self.constants[value]

    def flatten(self, modules, module, prefix, portmap):
        local = {}

        def net_of(bit):
            if bit[0] == "const":
                return self.constant(bit[1])
            if bit in portmap:
                return portmap[bit]
            if bit not in local:
                local[bit] = self.new()
            return local[bit]

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(net_of(first), net_of(second))
        for kind, instance, connections in module.cells:
            path = prefix + [instance]
            if kind in modules:
                child = modules[kind]
                childmap = {}
                for pin, bits in connections.items():
                    span = child.ranges.get(pin)
                    if span is None:
                        indices = [None]
                    else:
                        step = -1 if span[0] >= span[1] else 1
                        indices = range(span[0], span[1] + step, step)
                    for index, bit in zip(indices, bits):
                        childmap[(pin, index)] = net_of(bit)
                self.flatten(modules, child, path, childmap)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net_of(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net_of(bit)
            self.cells["/".join(escape(c) for c in path)] = (kind, pins)

    def finish(self):
        self.driver = {}
        self.inputs = {}
        for name, (kind, pins) in self.cells.items():
            directions = self.lef.get(kind)
            if directions is None:
                raise SystemExit(f"PLAN FAIL no LEF for {kind} ({name})")
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                base = pin
                direction = directions.get(base) or directions.get(re.sub(r"\[\d+\]$", "", base))
                if direction is None:
                    raise SystemExit(f"PLAN FAIL {kind} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"PLAN FAIL net of {name}/{pin} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.inputs.setdefault(name, []).append((pin, net))
        for net, (port, index, direction) in list(self.ports.items()):
            root = self.find(net)
            if direction == "input":
                self.driver[root] = ("port", port, index)
        for value, net in self.constants.items():
            self.driver[self.find(net)] = ("const", value)
        self.outputs = {}
        for net, (port, index, direction) in self.ports.items():
            if direction == "output":
                self.outputs[(port, index)] = self.find(net)


# ============================================================================
# Structural signatures
# ============================================================================

def signatures(flat, canonical):
    memo = {}
    inverse = {}
    for start in list(flat.driver):
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = flat.driver.get(net)
            if driver is None:
                memo[net] = ("undriven", net)
                stack.pop()
                continue
            if driver[0] == "port":
                memo[net] = hash(("port", driver[1], driver[2]))
                stack.pop()
                continue
            if driver[0] == "const":
                memo[net] = hash(("const", driver[1]))
                stack.pop()
                continue
            _, name, pin = driver
            kind, pins = flat.cells[name]
            if BOUNDARY.match(kind):
                memo[net] = hash(("register", canonical(name), pin))
                stack.pop()
                continue
            inputs = sorted(flat.inputs.get(name, []))
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("PLAN FAIL combinational loop")
                stack.extend(missing)
                continue
            if kind.startswith("BUF"):
                memo[net] = memo[inputs[0][1]]
            elif kind.startswith("INV"):
                inner = memo[inputs[0][1]]
                if inner in inverse:
                    memo[net] = inverse[inner]
                else:
                    memo[net] = hash(("not", inner))
                    inverse[memo[net]] = inner
            else:
                match = FUNCTION.match(kind)
                function = match.group(1) if match else kind
                memo[net] = hash(("cell", function, pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()
    return memo


# ============================================================================
# Random simulation
# ============================================================================

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_value(*key):
    return random.Random(repr(key)).getrandbits(WIDTH)


def simulate(flat, canonical, functions):
    values = {}

    def invert(x):
        return MASK ^ x

    for start in list(flat.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = flat.driver.get(net)
            if driver is None:
                values[net] = leaf_value("undriven", net)
            elif driver[0] == "port":
                values[net] = leaf_value("port", driver[1], driver[2])
            elif driver[0] == "const":
                values[net] = MASK if driver[1] == "1" else 0 if driver[1] == "0" else leaf_value("x", net)
            else:
                _, name, pin = driver
                kind, pins = flat.cells[name]
                if BOUNDARY.match(kind):
                    values[net] = leaf_value("register", canonical(name), pin)
                else:
                    inputs = flat.inputs.get(name, [])
                    missing = [n for _, n in inputs if n not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    function = functions.get(kind, {}).get(pin)
                    if function is None:
                        raise SystemExit(f"PLAN FAIL no Liberty function for {kind}/{pin}")
                    values[net] = function({p: values[n] for p, n in inputs}, invert, MASK) & MASK
            stack.pop()
    return values


def reaches(flat, leaves):
    """Nets whose combinational fan-in holds an output of one of the leaves."""
    marked = {}
    for start in list(flat.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in marked:
                stack.pop()
                continue
            driver = flat.driver.get(net)
            if driver is None or driver[0] != "cell":
                marked[net] = False
            else:
                _, name, pin = driver
                kind, _ = flat.cells[name]
                if BOUNDARY.match(kind):
                    marked[net] = name in leaves
                else:
                    inputs = flat.inputs.get(name, [])
                    missing = [n for _, n in inputs if n not in marked]
                    if missing:
                        stack.extend(missing)
                        continue
                    marked[net] = any(marked[n] for _, n in inputs)
            stack.pop()
    return marked


def informative(value):
    ones = bin(value).count("1")
    return WIDTH // 16 <= ones <= WIDTH - WIDTH // 16


# ============================================================================
# Plan
# ============================================================================

def tcl_name(name):
    if "{" in name or "}" in name:
        raise SystemExit(f"PLAN FAIL name with a brace: {name}")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="instance names of the released database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("FROM", "TO"),
                        help="text replaced in the released register names to give the patched ones")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = read_lef_directions(args.lef)
    released = Flat(parse_netlist(args.released), "mtr", lef)
    patched = Flat(parse_netlist(args.patched), "mtr", lef)
    with open(args.database) as handle:
        database = {line.split()[0]: line.split()[1] for line in handle if line.strip()}

    def canonical(name):
        for old, new in args.rename:
            name = name.replace(old, new)
        return name

    released_names = {canonical(name): name for name in released.cells}
    released_sig = signatures(released, canonical)
    patched_sig = signatures(patched, lambda name: name)
    functions = read_liberty_functions(args.liberty)
    released_sim = simulate(released, canonical, functions)
    patched_sim = simulate(patched, lambda name: name, functions)

    # Released nets by signature, where the database still has the driver
    available = {}
    for net, signature in released_sig.items():
        driver = released.driver.get(net)
        if driver is None or signature in available:
            continue
        if driver[0] == "cell":
            name = driver[1]
            if name in database:
                available[signature] = ("pin", canonical(name), driver[2])
        elif driver[0] == "port":
            available[signature] = ("port", driver[1], driver[2])
    by_value = {}
    for net, signature in released_sig.items():
        if signature in available and informative(released_sim[net]):
            by_value.setdefault(released_sim[net], available[signature])

    # A register is a target when its next state differs in simulation or
    # depends on a new register
    new_names = {name for name, (kind, _) in patched.cells.items()
                 if BOUNDARY.match(kind) and name not in released_names}
    reach_new = reaches(patched, new_names)

    # Targets
    sinks = []
    new_boundary = []
    for name, (kind, pins) in sorted(patched.cells.items()):
        if not BOUNDARY.match(kind):
            continue
        if name not in released_names:
            new_boundary.append(name)
            for pin, net in patched.inputs.get(name, []):
                sinks.append((name, pin, net))
            continue
        old_kind, old_pins = released.cells[released_names[name]]
        for pin, net in patched.inputs.get(name, []):
            old_net = old_pins.get(pin)
            if old_net is None or released_sim.get(old_net) != patched_sim.get(net) or reach_new[net]:
                sinks.append((name, pin, net))
    output_sinks = []
    for (port, index), net in sorted(patched.outputs.items(), key=lambda item: (item[0][0], item[0][1] or 0)):
        old_net = released.outputs.get((port, index))
        if old_net is None or released_sim.get(old_net) != patched_sim.get(net):
            output_sinks.append((port, index, net))
    removed = sorted(canonical(name) for name, (kind, _) in released.cells.items()
                     if BOUNDARY.match(kind) and canonical(name) not in patched.cells)
    renamed = sorted((name, canonical(name)) for name, (kind, _) in released.cells.items()
                     if BOUNDARY.match(kind) and canonical(name) != name and canonical(name) in patched.cells)
    if output_sinks:
        raise SystemExit(f"PLAN FAIL output ports change ({len(output_sinks)}), which this plan does not edit")

    # Cone copy
    copies = {}
    order = []
    new_nets = {}

    def source(net):
        signature = patched_sig.get(net)
        if signature in available:
            return available[signature]
        if not reach_new[net] and patched_sim[net] in by_value:
            return by_value[patched_sim[net]]
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"PLAN FAIL undriven net {net} in the patched netlist")
        if driver[0] == "port":
            return ("port", driver[1], driver[2])
        if driver[0] == "const":
            raise SystemExit("PLAN FAIL a literal constant reaches a target")
        _, name, pin = driver
        kind, _ = patched.cells[name]
        if BOUNDARY.match(kind):
            return ("pin", name, pin)
        if kind.startswith("BUF"):
            return source(patched.inputs[name][0][1])
        return ("new", net)

    stack = [net for _, _, net in sinks]
    while stack:
        net = stack.pop()
        found = source(net)
        if found[0] != "new" or net in new_nets:
            continue
        _, name, pin = patched.driver[net]
        kind, pins = patched.cells[name]
        prefix, _, local = name.rpartition("/")
        copy = f"{prefix}/c1_{local}" if prefix else f"c1_{local}"
        if name not in copies:
            copies[name] = copy
            order.append(name)
        new_nets[net] = f"{copy}__{pin}"
        for other_pin, other_net in pins.items():
            if patched.driver.get(other_net) == ("cell", name, other_pin):
                new_nets.setdefault(other_net, f"{copy}__{other_pin}")
        for _, other_net in patched.inputs.get(name, []):
            stack.append(other_net)

    def reference(net):
        found = source(net)
        if found[0] == "new":
            return f"[c1_new_net {tcl_name(new_nets[net])}]"
        if found[0] == "port":
            port = found[1] if found[2] is None else f"{found[1]}[{found[2]}]"
            return f"[c1_port_net {tcl_name(port)}]"
        return f"[c1_pin_net {tcl_name(found[1])} {found[2]}]"

    # Tcl edits
    lines = ["# Generated by eco/c1/plan.py from the released and patched netlists; do not edit", ""]
    lines.append("# Registers renamed by the patched RTL")
    for old, new in renamed:
        lines.append(f"c1_rename {tcl_name(old)} {tcl_name(new)}")
    lines.append("")
    lines.append("# New registers, clock gates and macros")
    for name in new_boundary:
        kind = patched.cells[name][0]
        match = FLOP.match(kind)
        if not match:
            raise SystemExit(f"PLAN FAIL new boundary cell {name} is a {kind}, not a plain flop")
        lines.append(f"c1_create SDFH{match.group(1)}_ASAP7_75t_{match.group(2)} {tcl_name(name)}")
    lines.append("")
    lines.append("# Copied cone cells and their output nets")
    for name in order:
        kind, pins = patched.cells[name]
        lines.append(f"c1_create {kind} {tcl_name(copies[name])}")
        for pin, net in sorted(pins.items()):
            if patched.driver.get(net) == ("cell", name, pin):
                lines.append(f"c1_drive {tcl_name(copies[name])} {pin} {tcl_name(new_nets[net])}")
    lines.append("")
    lines.append("# Inputs of the copied cells")
    for name in order:
        for pin, net in sorted(patched.inputs.get(name, [])):
            lines.append(f"c1_connect {tcl_name(copies[name])} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Target pins")
    for name, pin, net in sinks:
        lines.append(f"c1_connect {tcl_name(name)} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Registers that the patched RTL no longer has")
    for name in removed:
        lines.append(f"c1_remove {tcl_name(name)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kinds = defaultdict(int)
    for name in order:
        kinds[patched.cells[name][0]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"released cells {len(released.cells)}, patched cells {len(patched.cells)}\n")
        handle.write(f"renamed registers {len(renamed)}\n")
        handle.write(f"new registers {len(new_boundary)}\n")
        handle.write(f"removed registers {len(removed)}\n")
        handle.write(f"target pins {len(sinks)} on {len({name for name, _, _ in sinks})} registers\n")
        handle.write(f"copied cells {len(order)}\n")
        for kind, count in sorted(kinds.items()):
            handle.write(f"  {kind:24s} {count}\n")
        handle.write("changed registers\n")
        for name in sorted({name for name, _, _ in sinks} - set(new_boundary)):
            pins = ",".join(pin for n, pin, _ in sinks if n == name)
            handle.write(f"  {name} {pins}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
    print(f"PLAN: {len(new_boundary)} new registers, {len(renamed)} renamed, {len(removed)} removed, "
          f"{len(sinks)} target pins, {len(order)} copied cells")


if __name__ == "__main__":
    main()
