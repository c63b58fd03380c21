#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_flush.py   Scan chain tracing, cell models and flush results
# ------------------------------------------------------------------------------
"""scan_flush.py COMMAND ...

  prepare --top MODULE --bench TB --dir DIR [--log MODULE=LOG]... NETLIST...
      Follows every chain of MODULE from scan_in to scan_out, holds each
      module's share to the stitching lines of its layout log, and writes
      DIR/chains.txt (index, clock, flops, inversions), DIR/members.txt, the
      cell models DIR/cells.v from the kit's Liberty and the file list
      DIR/files.f for testbench TB.
  break --chain N (and the options of prepare)
      The same, with the simulation on a copy of the first netlist in which
      chain N is cut in the middle.
  check --chains DIR/chains.txt [--broken N] LOG
      Judges the testbench's log against the traced chains. With --broken,
      passes only if chain N failed and no other did.

Every command exits 1 when it cannot do its work, so that a missing or
unreadable input never passes."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_GROUPS = [
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

# The clock gate and the macros have models of the project's own.
GATE_MODELS = ("ICGx3_ASAP7_75t_R", "ICGx3_ASAP7_75t_SL", "ICGx5_ASAP7_75t_SL")
OWN_MODELS = {"ICGx1_ASAP7_75t_R", *GATE_MODELS, "fakeram_256x128", "fakeram7_256x256"}

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

# Spare flops stand off the chains with their clocks tied, and are known by
# their names alone.
SPARE_FLOP = re.compile(r"^spare_\d+_flop\d+$")


class ScanError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.latch = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def liberty_files():
    files = []
    for vt in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            path = PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + group.format(vt=vt))
            if not path.exists():
                raise ScanError(f"kit Liberty missing: {path}")
            files.append(path)
    return files


GROUP_START = re.compile(r"^\s*(cell|pin|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(direction|function|clocked_on|next_state|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(wanted):
    """Cells named in wanted, with pin directions, functions and flops."""
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    for line in text.splitlines():
        opened = line.count("{")
        group = GROUP_START.match(line)
        if group:
            stack.append((group.group(1), group.group(2).strip()))
            opened -= 1
            if group.group(1) == "ff":
                state, complement = [part.strip() for part in group.group(2).split(",")]
                cell.flop = {"state": state, "complement": complement}
            elif group.group(1) in ("latch", "statetable"):
                cell.latch = True
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                kind, owner = stack[-1]
                key, value = attribute.group(1), attribute.group(2).strip()
                if kind == "pin" and key == "direction":
                    cell.pins[owner] = value
                elif kind == "pin" and key == "function":
                    cell.functions[owner] = value
                elif kind == "ff" and key in ("clocked_on", "next_state"):
                    cell.flop[key] = value
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
        stack.extend([("other", "")] * opened)
        del stack[max(0, len(stack) - line.count("}")):]
    return cell


# Liberty expressions, tightest first: ! and ' negate, ^ is XOR, * & and
# juxtaposition are AND, + | OR, and 1 and 0 are constants.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def expression_tokens(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    return tokens


def parse_expression(text):
    """Returns a tree of ("or"|"and"|"xor", a, b), ("not", a), ("name", n), ("const", c)."""
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                left = ("and", left, parse_xor())
            elif token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!"):
                left = ("and", left, parse_xor())
            else:
                return left

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ScanError(f"unbalanced Liberty expression: {text}")
        elif token[0] in ("name", "const"):
            node = token
        else:
            raise ScanError(f"unreadable Liberty expression: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ScanError(f"unreadable Liberty expression: {text}")
    return tree


def verilog_expression(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return "1'b" + tree[1]
    if kind == "not":
        return "~" + verilog_expression(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return int(tree[1])
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ==============================================================================
# Cell roles in a chain
# ==============================================================================

def single_input_role(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
    if cell.flop or cell.latch or cell.clock_gate:
        return None
    if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    pin = cell.inputs()[0]
    tree = parse_expression(cell.functions[cell.outputs()[0]])
    truth = [evaluate(tree, {pin: value}) for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(truth))


def is_and2(cell):
    if cell.flop or cell.latch or len(cell.inputs()) != 2 or len(cell.outputs()) != 1:
        return False
    first, second = cell.inputs()
    tree = parse_expression(cell.functions[cell.outputs()[0]])
    return all(evaluate(tree, {first: a, second: b}) == (a & b) for a in (0, 1) for b in (0, 1))


def scan_stage(cell):
    """For a scan flop: (scan input pin, output pin, inverts) in shift mode."""
    if not cell.flop or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    next_state = parse_expression(cell.flop["next_state"])
    for output in cell.outputs():
        tree = parse_expression(cell.functions[output])
        stored = []
        for scan_value in (0, 1):
            values = {pin: 0 for pin in cell.inputs()}
            values.update({"SE": 1, "SI": scan_value})
            state = evaluate(next_state, values)
            stored.append(evaluate(tree, {cell.flop["state"]: state, cell.flop["complement"]: 1 - state}))
        if stored in ([0, 1], [1, 0]):
            return "SI", output, stored == [1, 0]
    raise ScanError(f"{cell.name}: no output follows SI with SE high")


# ==============================================================================
# Netlists
# ==============================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.exists():
            raise ScanError(f"netlist missing: {path}")
        tokens = NETLIST_TOKEN.findall(path.read_text())
        for module in parse_modules(tokens, path):
            modules[module.name] = module
    return modules


def parse_modules(tokens, path):
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ScanError(f"{path}: expected '{value}' near token {position}, found '{tokens[position]}'")
        position += 1

    def expression():
        """One connection: a list of bit names, most significant first."""
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if tokens[position] == ")":
            return []
        token = tokens[position]
        position += 1
        if "'" in token:
            return ["'" + token]
        if position < count and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{token}[{index}]"]
        return [("whole", token)]

    modules = []
    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        pending = []
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                raise ScanError(f"{path}: assign statements are not expected in a layout netlist")
            else:
                instance = Instance(keyword, tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    raise ScanError(f"{path}: parameterised instance {instance.name}")
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    instance.pins[pin] = expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                pending.append(instance)
        position += 1
        for instance in pending:
            for pin, bits in instance.pins.items():
                expanded = []
                for bit in bits:
                    if isinstance(bit, tuple):
                        expanded.extend(module.bits(bit[1]))
                    else:
                        expanded.append(bit)
                instance.pins[pin] = expanded
        module.instances = pending
        modules.append(module)
    return modules


def connect(modules, cells):
    """Fills each module's loads and drivers, bit by bit."""
    for module in modules.values():
        for number, instance in enumerate(module.instances):
            child = modules.get(instance.master)
            cell = cells.get(instance.master)
            for pin, bits in instance.pins.items():
                if child is not None:
                    direction = child.ports.get(pin)
                    pin_bits = child.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise ScanError(f"{module.name}/{instance.name}.{pin}: {len(bits)} bits for a {len(pin_bits)}-bit port")
                elif cell is not None:
                    direction = cell.pins.get(pin)
                    pin_bits = [pin]
                else:
                    direction = "other"
                    pin_bits = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(pin_bits, bits):
                    if net.startswith("'"):
                        continue
                    if direction == "output":
                        module.drivers[net] = (number, pin_bit)
                    else:
                        module.loads[net].append((number, pin_bit))


# ==============================================================================
# Tracing
# ==============================================================================

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.enable_nets = {}
        self.chain_cache = {}
        self.clock_cache = {}
        self.index_cache = {}
        self.roles = {}
        for name, cell in cells.items():
            stage = scan_stage(cell)
            if stage:
                self.roles[name] = ("flop",) + stage
            elif cell.clock_gate:
                self.roles[name] = ("gate",)
            elif is_and2(cell):
                self.roles[name] = ("and",)
            else:
                role = single_input_role(cell)
                if role:
                    self.roles[name] = (role, cell.inputs()[0], cell.outputs()[0])

    def scan_enable_nets(self, module):
        """Nets that carry scan_en, not its complement, through the buffers and
        inverters of its tree inside one module."""
        if module.name in self.enable_nets:
            return self.enable_nets[module.name]
        seen = {}
        frontier = [(SCAN_ENABLE, False)] if SCAN_ENABLE in module.ports else []
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                if seen[net] != inverted:
                    raise ScanError(f"{module.name}: {net} carries scan_en in both polarities")
                continue
            seen[net] = inverted
            for number, pin in module.loads.get(net, []):
                instance = module.instances[number]
                role = self.roles.get(instance.master)
                if role and role[0] in ("buffer", "inverter"):
                    frontier.append((instance.pins[role[2]][0], inverted ^ (role[0] == "inverter")))
        nets = {net for net, inverted in seen.items() if not inverted}
        self.enable_nets[module.name] = nets
        return nets

    def next_links(self, module, net):
        """Where the scan path goes from a net: flop SI pins, sub-module inputs,
        output ports, and the nets past buffers, inverters and the scan_en AND."""
        enable = self.scan_enable_nets(module)
        ends = []
        passes = []
        if net.split("[")[0] == SCAN_OUT and module.ports.get(SCAN_OUT) == "output":
            ends.append(("port", net))
        for number, pin in module.loads.get(net, []):
            instance = module.instances[number]
            child = self.modules.get(instance.master)
            if child is not None:
                if pin.split("[")[0] == SCAN_IN:
                    ends.append(("child", number, pin))
                continue
            role = self.roles.get(instance.master)
            if role is None:
                continue
            if role[0] == "flop" and pin == role[1]:
                ends.append(("flop", number))
            elif role[0] in ("buffer", "inverter"):
                passes.append((instance.pins[role[2]][0], role[0] == "inverter"))
            elif role[0] == "and":
                cell = self.cells[instance.master]
                other_pin = next(item for item in cell.inputs() if item != pin)
                if instance.pins[other_pin][0] in enable:
                    passes.append((instance.pins[cell.outputs()[0]][0], False))
        return ends, passes

    def step(self, module, net):
        """The one scan element that a net reaches, with the inversions on the way."""
        found = []
        seen = set()
        frontier = [(net, False)]
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            ends, passes = self.next_links(module, current)
            found.extend((end, inverted) for end in ends)
            frontier.extend((next_net, inverted ^ flip) for next_net, flip in passes)
        if not found:
            return None
        if len(found) > 1:
            names = ", ".join(describe(module, end) for end, _ in found[:4])
            raise ScanError(f"{module.name}: net {net} reaches {len(found)} scan elements ({names})")
        return found[0]

    def trace_module(self, module, start):
        """From input port bit start to an output port bit: the output bit, the
        flops of this module and of sub-modules, inversions and members."""
        key = (module.name, start)
        if key in self.chain_cache:
            return self.chain_cache[key]
        net = start
        inversions = 0
        own = 0
        members = []
        segments = []
        visited = set()
        while net not in visited:
            visited.add(net)
            found = self.step(module, net)
            if found is None:
                last = members[-1][0] if members else start
                raise ScanError(f"{module.name}: chain from {start} ends after {len(members)} flops at {last} (net {net}), short of {SCAN_OUT}")
            end, inverted = found
            inversions += inverted
            if end[0] == "port":
                result = {"end": end[1], "own": own, "inversions": inversions, "members": members, "segments": segments}
                self.chain_cache[key] = result
                return result
            if end[0] == "flop":
                instance = module.instances[end[1]]
                role = self.roles[instance.master]
                members.append((instance.name, instance.master))
                own += 1
                inversions += role[3]
                net = instance.pins[role[2]][0]
            else:
                instance = module.instances[end[1]]
                child = self.modules[instance.master]
                inner = self.trace_module(child, end[2])
                members.extend((f"{instance.name}/{name}", master) for name, master in inner["members"])
                inversions += inner["inversions"]
                segments.append((instance.name, end[2], inner["end"], len(inner["members"])))
                output_pin = inner["end"].split("[")[0]
                pin_index = child.bits(output_pin).index(inner["end"])
                net = instance.pins[output_pin][pin_index]
        raise ScanError(f"{module.name}: chain from {start} comes back to net {net}")

    def clock_root(self, module, net, path=()):
        """The port that a clock net comes from, through buffers, inverters and
        clock gates, and up through the instance path."""
        key = (module.name, net)
        if key not in self.clock_cache:
            self.clock_cache[key] = self.local_clock_root(module, net)
        root = self.clock_cache[key]
        if root is None or not path:
            return root
        parent, instance = path[-1]
        child = self.modules[instance.master]
        pin = root.split("[")[0]
        bit = child.bits(pin).index(root)
        return self.clock_root(parent, instance.pins[pin][bit], path[:-1])

    def local_clock_root(self, module, net):
        for _ in range(256):
            if net.split("[")[0] in module.ports and module.ports[net.split("[")[0]] == "input":
                return net
            driver = module.drivers.get(net)
            if driver is None:
                return None
            instance = module.instances[driver[0]]
            role = self.roles.get(instance.master)
            if role and role[0] in ("buffer", "inverter"):
                net = instance.pins[role[1]][0]
            elif role and role[0] == "gate":
                net = instance.pins["CLK"][0]
            else:
                return None
        return None

    def flop_clock(self, top, member):
        """Clock port of the top that clocks a member, named by its instance path."""
        parts = member.split("/")
        module = top
        path = []
        for part in parts[:-1]:
            instance = self.instance_index(module)[part]
            path.append((module, instance))
            module = self.modules[instance.master]
        instance = self.instance_index(module)[parts[-1]]
        return self.clock_root(module, instance.pins["CLK"][0], tuple(path))

    def instance_index(self, module):
        if module.name not in self.index_cache:
            self.index_cache[module.name] = {instance.name: instance for instance in module.instances}
        return self.index_cache[module.name]

    def flop_count(self, module, spares=False):
        """Flops of a module and of every module below it, the spares apart."""
        total = 0
        for instance in module.instances:
            if instance.master in self.modules:
                total += self.flop_count(self.modules[instance.master], spares)
            elif self.cells.get(instance.master) and self.cells[instance.master].flop:
                if (SPARE_FLOP.match(instance.name) is not None) == spares:
                    total += 1
        return total


def describe(module, end):
    if end[0] == "port":
        return f"port {end[1]}"
    instance = module.instances[end[1]]
    return f"{instance.name} ({instance.master})"


def netlist_masters(modules):
    return {instance.master for module in modules.values() for instance in module.instances}


def trace_chains(netlists, top_name):
    """Modules, kit cells and chains of top_name, each chain checked to run from
    scan_in[i] to scan_out[i] on one clock."""
    modules = read_netlists(netlists)
    if top_name not in modules:
        raise ScanError(f"module {top_name} not found in {', '.join(map(str, netlists))}")
    masters = netlist_masters(modules) - set(modules)
    cells = read_liberty(masters)
    connect(modules, cells)
    tracer = Tracer(modules, cells)
    top = modules[top_name]
    if SCAN_IN not in top.ports or SCAN_OUT not in top.ports:
        raise ScanError(f"{top_name} has no {SCAN_IN} or {SCAN_OUT} port")
    chains = []
    for start in reversed(top.bits(SCAN_IN)):
        index = int(start[start.index("[") + 1:-1])
        result = tracer.trace_module(top, start)
        expected_end = f"{SCAN_OUT}[{index}]"
        if result["end"] != expected_end:
            raise ScanError(f"{top_name}: {start} arrives at {result['end']}, not {expected_end}")
        clocks = {tracer.flop_clock(top, member) for member, _ in result["members"]}
        if len(clocks) != 1 or None in clocks:
            raise ScanError(f"{top_name}: chain {index} is clocked from {sorted(map(str, clocks))}")
        chains.append({"index": index, "clock": clocks.pop(), **result})

    # A chain through a sub-module serves that instance's own chain: scan_in
    # bit 4p+i of the level enters chain i of instance p.
    for chain in chains:
        for instance_name, start, _, _ in chain["segments"]:
            instance = tracer.instance_index(top)[instance_name]
            width = len(tracer.modules[instance.master].bits(SCAN_IN))
            number = re.search(r"(\d+)$", instance_name)
            bit = int(start[start.index("[") + 1:-1])
            if len(chain["segments"]) != 1 or not number or chain["index"] != width * int(number.group(1)) + bit:
                raise ScanError(f"{top_name}: chain {chain['index']} runs through {instance_name}.{start}")

    for chain in chains:
        for member, _ in chain["members"]:
            if SPARE_FLOP.match(member.split("/")[-1]):
                raise ScanError(f"{top_name}: spare flop {member} is on chain {chain['index']}")
    flops = tracer.flop_count(top)
    chained = sum(len(chain["members"]) for chain in chains)
    if flops != chained:
        raise ScanError(f"{top_name}: {flops} flops, of which {chained} are on the chains")
    print(f"trace: {tracer.flop_count(top, spares=True)} spare flops off the chains")
    return modules, cells, chains


# ==============================================================================
# Layout logs
# ==============================================================================

STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops$")


def stitched_chains(log):
    path = Path(log)
    if not path.exists():
        raise ScanError(f"layout log missing: {path}")
    chains = {}
    for line in path.read_text().splitlines():
        match = STITCH_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise ScanError(f"{path}: no chain lines")
    return chains


def compare_with_logs(modules, chains, logs, top_name):
    """Each module's own flops per chain, and the top's clocks, against the
    module's layout log."""
    problems = []
    masters = {instance.name: instance.master for instance in modules[top_name].instances}
    for module_name, log in logs.items():
        stitched = stitched_chains(log)
        traced = {}
        for chain in chains:
            if module_name == top_name and chain["own"]:
                traced[chain["index"]] = (chain["clock"], chain["own"])
            for instance, start, _, flops in chain["segments"]:
                if masters[instance] == module_name:
                    traced[int(start[start.index("[") + 1:-1])] = (None, flops)
        for index in sorted(set(stitched) | set(traced)):
            if index not in traced:
                problems.append(f"{module_name} chain {index}: stitched, not in the netlist")
            elif index not in stitched:
                problems.append(f"{module_name} chain {index}: in the netlist, not stitched")
            else:
                clock, flops = traced[index]
                if flops != stitched[index][1] or clock not in (None, stitched[index][0]):
                    problems.append(f"{module_name} chain {index}: {flops} flops on {clock or 'its clock'} in the netlist, "
                                    f"{stitched[index][1]} on {stitched[index][0]} stitched")
    return problems


# ==============================================================================
# Simulation inputs
# ==============================================================================

def write_models(path, modules, cells):
    masters = netlist_masters(modules) - set(modules) - OWN_MODELS

    # Fill, decap and tap cells have no pins and no Liberty.
    connected = {instance.master for module in modules.values() for instance in module.instances if instance.pins}
    missing = sorted((masters & connected) - set(cells))
    if missing:
        raise ScanError(f"no Liberty for {', '.join(missing[:10])}")
    lines = [f"// Cell models from the kit's Liberty, written by {Path(__file__).name}", "`timescale 1ns/1ps", ""]
    for name in sorted(masters):
        if name in cells:
            lines.extend(cell_model(cells[name]))
        else:
            lines.extend([f"module {name};", "endmodule", ""])
    Path(path).write_text("\n".join(lines) + "\n")


def cell_model(cell):
    if cell.latch or cell.clock_gate:
        raise ScanError(f"{cell.name}: latches and clock gates have no model here")
    ports = list(cell.pins)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell.pins[pin]} {pin};")
    if cell.flop:
        state, complement = cell.flop["state"], cell.flop["complement"]
        clock = parse_expression(cell.flop["clocked_on"])
        if clock[0] == "name":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "not" and clock[1][0] == "name":
            edge = f"negedge {clock[1][1]}"
        else:
            raise ScanError(f"{cell.name}: clock {cell.flop['clocked_on']} not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        # A non-blocking update keeps the shift free of races along the clock tree.
        lines.append(f"  always @({edge}) {state} <= {verilog_expression(parse_expression(cell.flop['next_state']))};")
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise ScanError(f"{cell.name}.{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(parse_expression(cell.functions[pin]))};")
    lines.extend(["endmodule", ""])
    return lines


def write_file_list(path, models, netlists, bench):
    root = Path(__file__).resolve().parent.parent
    paths = [Path(models)]
    paths += [root / "tb" / "macros" / name for name in ("ICGx1_ASAP7_75t_R.sv", "fakeram_256x128.sv", "fakeram7_256x256.sv")]
    paths += [root / "tests" / "scan" / f"{name}.sv" for name in GATE_MODELS]
    paths += [Path(item) for item in netlists]
    paths += [root / "tests" / "scan" / "scan_flush.sv", root / "tests" / "scan" / f"{bench}.sv"]
    for item in paths:
        if not item.exists():
            raise ScanError(f"missing: {item}")
    Path(path).write_text("".join(f"{item.absolute()}\n" for item in paths))


def prepare(arguments):
    """Traces the chains and writes the chain list, the cell models and the
    file list into the run folder."""
    directory = Path(arguments.dir)
    directory.mkdir(parents=True, exist_ok=True)

    # Results of an earlier run must never be judged again.
    for name in ("chains.txt", "members.txt", "cells.v", "files.f", "flush.log"):
        (directory / name).unlink(missing_ok=True)
    modules, cells, chains = trace_chains(arguments.netlists, arguments.top)
    logs = dict(item.split("=", 1) for item in arguments.log)
    problems = compare_with_logs(modules, chains, logs, arguments.top)
    for chain in chains:
        route = " ".join(f"{instance}.{start}" for instance, start, _, _ in chain["segments"]) or arguments.top
        print(f"trace: chain {chain['index']:>2} on {chain['clock']:<4} {len(chain['members']):>5} flops, "
              f"parity {chain['inversions'] % 2}, through {route}")
    for problem in problems:
        print(f"trace: {problem}")
    if problems:
        raise ScanError("netlist and layout log disagree")
    with open(directory / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {chain['clock']} {len(chain['members'])} {chain['inversions'] % 2}\n")
    with open(directory / "members.txt", "w") as handle:
        for chain in chains:
            for member, master in chain["members"]:
                handle.write(f"{chain['index']} {member} {master}\n")
    write_models(directory / "cells.v", modules, cells)
    write_file_list(directory / "files.f", directory / "cells.v", arguments.netlists, arguments.bench)
    return modules, chains


# ==============================================================================
# Commands
# ==============================================================================

def command_prepare(arguments):
    prepare(arguments)


def command_break(arguments):
    """Reconnects SI of the middle flop of one chain to the output of the middle
    flop of the next chain, in a copy of the first netlist. Further netlists
    give the modules below it, whose flops are left alone."""
    edited = Path(arguments.netlists[0])
    copy = Path(arguments.dir) / f"broken_{edited.name}"
    modules, chains = prepare(arguments)
    if arguments.top not in read_netlists([edited]):
        raise ScanError(f"{edited} does not hold {arguments.top}")
    own = {chain["index"]: [member for member in chain["members"] if "/" not in member[0]] for chain in chains}
    if not own.get(arguments.chain):
        raise ScanError(f"chain {arguments.chain} has no flop of {arguments.top} itself")
    order = [index for index in sorted(own) if own[index] and index != arguments.chain]
    if not order:
        raise ScanError("no other chain to take a signal from")
    donor = next((index for index in order if index > arguments.chain), order[0])
    victim_name, _ = own[arguments.chain][len(own[arguments.chain]) // 2]
    donor_name, _ = own[donor][len(own[donor]) // 2]
    instances = {instance.name: instance for instance in modules[arguments.top].instances}
    new_net = instances[donor_name].pins["QN"][0]

    text = edited.read_text()
    pattern = re.compile(r"(\s" + re.escape(verilog_name(victim_name)) + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        raise ScanError(f"SI of {victim_name} not found in {edited}")
    old_net = match.group(2).strip()
    copy.write_text(text[:match.start()] + match.group(1) + f".SI({verilog_name(new_net)})" + text[match.end():])

    # The copy is simulated and judged against the chains of the intact netlist.
    directory = Path(arguments.dir)
    write_file_list(directory / "files.f", directory / "cells.v", [copy] + arguments.netlists[1:], arguments.bench)
    position = [name for name, _ in own[arguments.chain]].index(victim_name)
    print(f"break: chain {arguments.chain}, flop {position + 1} of {len(own[arguments.chain])} in {arguments.top} "
          f"({victim_name}): SI moved from {old_net} to {new_net}, the output of {donor_name} in chain {donor}")


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


RESULT_LINE = re.compile(r"^scan chain\s+(\d+)\s+(\w+)\s+expected\s+(\d+)/(\d)\s+measured\s+(\S+)\s+(PASS|FAIL)$")
FINAL_LINE = re.compile(r"^scan flush (PASS|FAIL): (\d+) of (\d+) chains pass$")


def command_check(arguments):
    expected = {}
    chains_file = Path(arguments.chains)
    if not chains_file.exists():
        raise ScanError(f"chain list missing: {chains_file}")
    for line in chains_file.read_text().splitlines():
        index, clock, flops, parity = line.split()
        expected[int(index)] = (clock, int(flops), int(parity))
    log = Path(arguments.log)
    if not log.exists():
        raise ScanError(f"simulation log missing: {log}")
    results = {}
    final = None
    for line in log.read_text().splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            index = int(match.group(1))
            if index in results:
                raise ScanError(f"chain {index} reported twice")
            results[index] = match.groups()
            print(line.strip())
        match = FINAL_LINE.match(line.strip())
        if match:
            final = match.group(1)
    if set(results) != set(expected):
        raise ScanError(f"the log reports chains {sorted(results)}, the trace {sorted(expected)}")
    if final is None:
        raise ScanError("the log has no final line")
    for index, (clock, flops, parity) in sorted(expected.items()):
        _, log_clock, log_flops, log_parity, _, _ = results[index]
        if (log_clock, int(log_flops), int(log_parity)) != (clock, flops, parity):
            raise ScanError(f"chain {index}: the bench expected {log_clock} {log_flops}/{log_parity}, "
                            f"the trace {clock} {flops}/{parity}")
    failed = sorted(index for index, result in results.items() if result[5] == "FAIL")
    if arguments.broken is None:
        passed = not failed and final == "PASS"
        print(f"scan flush {'PASS' if passed else 'FAIL'}: {len(expected) - len(failed)} of {len(expected)} chains")
        return 0 if passed else 1
    caught = failed == [arguments.broken] and final == "FAIL"
    print(f"scan flush of the broken copy: chain {arguments.broken} "
          + ("failed, and no other" if caught else f"not caught alone (failed {failed})")
          + (", as it must" if caught else ""))
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("prepare", "break"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--bench", required=True)
        command.add_argument("--dir", required=True)
        command.add_argument("--log", action="append", default=[])
        if name == "break":
            command.add_argument("--chain", type=int, required=True)
        command.add_argument("netlists", nargs="+")

    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--broken", type=int)
    check.add_argument("log")

    arguments = parser.parse_args()
    handler = {"prepare": command_prepare, "break": command_break, "check": command_check}[arguments.command]
    try:
        return handler(arguments) or 0
    except ScanError as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
