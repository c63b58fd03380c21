#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_classes.py   Hold buffers of a netlist by chain end and cause
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

HOLD_NAME = re.compile(r"^hold\d+$")
STAGE_HOLD = re.compile(r"^\s*\S+\s+(hold\d+)\s*\(", re.M)

# Chain ends, in the order that decides a chain with ends of several kinds
END_CLASSES = ["scan-in link", "data input", "scan enable", "clock-gate enable", "SRAM pin", "port", "logic"]

CAUSE_CLASSES = ["scan-in link", "scan enable", "port register", "partition port",
                 "data input, same leaf", "data input, sibling leaves", "data input, parted higher",
                 "data input, other clock", "logic ahead of a data input", "clock-gate enable", "SRAM pin"]
RELATIONS = ["same leaf", "sibling leaves", "parted higher", "other clock"]


class Unreadable(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: {what} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Unreadable(f"{path}: {what} is empty")
    return text


def shown(name):
    return name[1:] if name.startswith("\\") else name


# ==============================================================================
# Cell views
# ==============================================================================

class Master:
    def __init__(self, name, lef_class):
        self.name = name
        self.lef_class = lef_class
        self.area = None
        self.directions = {}
        self.buses = {}
        self.kind = None

    def finish(self):
        for pin in self.directions:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                low, high = self.buses.get(match.group(1), (None, None))
                index = int(match.group(2))
                self.buses[match.group(1)] = (index if low is None else min(low, index),
                                              index if high is None else max(high, index))
        self.kind = master_kind(self.name, self.lef_class)

    def input_pin(self):
        pins = [pin for pin, direction in self.directions.items() if direction == "INPUT"]
        return pins[0] if len(pins) == 1 else None


def master_kind(name, lef_class):
    if lef_class == "BLOCK":
        return "sram" if name.startswith("fake") else "partition"
    for kind, pattern in (("buffer", r"^(BUF|HB)"), ("inverter", r"^(INV|CKINV)"),
                          ("flop", r"^(SDF|DFF|DHL|DLL)"), ("gate", r"^ICG"), ("tie", r"^TIE"),
                          ("physical", r"^(TAPCELL|FILLER|DECAP)")):
        if re.match(pattern, name):
            return kind
    return "logic"


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line, text in enumerate(read_text(path, "LEF").splitlines(), start=1):
            words = text.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1], None)
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                if master.area is None:
                    raise Unreadable(f"{path}:{line}: macro {master.name} has no SIZE")
                master.finish()
                master = None
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None and words[0] == "CLASS" and len(words) > 1:
                master.lef_class = words[1]
            elif pin is None and words[0] == "SIZE":
                try:
                    master.area = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{line}: SIZE of {master.name} is not 'W BY H'")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.directions[pin] = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                master.directions[pin] = words[1]
        if master is not None:
            raise Unreadable(f"{path}: macro {master.name} has no END")
    if not masters:
        raise Unreadable(f"no macros in {' '.join(map(str, paths))}")
    return masters


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
  | (?P<bad>.)
""", re.X | re.S)

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Netlist:
    """One flat module: its ports, nets and instance pins, bit by bit."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = read_text(path, "netlist")
        self.tokens = self.scan()
        self.kind = self.word = None
        self.at = 0
        self.advance()

        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            word = match.group()
            if kind == "escaped":
                word = word[1:] if SIMPLE.match(word[1:]) and word[1:] not in KEYWORDS else word
                kind = "name"
            yield kind, word, match.start()

    def advance(self):
        previous = self.word
        self.kind, self.word, self.at = next(self.tokens, (None, None, len(self.text)))
        return previous

    def fail(self, message, at=None):
        if at is None and self.word is None:
            message = "the netlist ends before endmodule"
        at = self.at if at is None else at
        line = self.text.count("\n", 0, at) + 1
        raise Unreadable(f"{self.path}:{line}: {message}")

    def expect(self, word):
        if self.word != word:
            self.fail(f"expected {word!r}, found {self.word!r}")
        self.advance()

    def name(self):
        if self.kind != "name":
            self.fail(f"expected a name, found {self.word!r}")
        return self.advance()

    def number(self):
        if self.kind != "number":
            self.fail(f"expected a number, found {self.word!r}")
        return int(self.advance())

    def parse(self):
        if self.word != "module":
            self.fail("no module statement")
        self.advance()
        self.module = self.name()
        self.expect("(")
        while self.word != ")":
            self.ports.append(self.name())
            if self.word == ",":
                self.advance()
            elif self.word != ")":
                self.fail(f"unparsed port list at {self.word!r}")
        self.advance()
        self.expect(";")

        while True:
            start = self.at
            if self.word is None:
                self.fail("the netlist ends before endmodule")
            elif self.word == "endmodule":
                self.advance()
                break
            elif self.word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif self.word == "assign":
                self.advance()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right, start))
            elif self.kind == "name":
                self.instance()
            else:
                self.fail(f"unparsed statement at {self.word!r}")
        if self.word is not None:
            self.fail(f"unparsed text after endmodule at {self.word!r}; one flat module expected")

        for port in self.ports:
            if port not in self.directions:
                self.fail(f"port {shown(port)} has no direction", 0)

    def declaration(self):
        keyword = self.advance()
        if keyword == "inout":
            self.fail("inout ports are not handled")
        span = None
        if self.word == "[":
            self.advance()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            span = (high, low)
        while True:
            net = self.name()
            if span is not None:
                self.ranges[net] = span
            if keyword != "wire":
                self.directions[net] = keyword
            if self.word == ";":
                self.advance()
                return
            self.expect(",")

    def instance(self):
        start = self.at
        master = self.advance()
        if self.word == "#":
            self.fail(f"parameters of {master} are not handled")
        if self.kind != "name":
            self.fail(f"unparsed statement at {master!r}", start)
        name = self.advance()
        if self.word != "(":
            self.fail(f"unparsed statement at {master!r}", start)
        self.advance()
        pins = []
        while self.word != ")":
            if self.word != ".":
                self.fail(f"unparsed connection of {shown(name)} at {self.word!r}")
            self.advance()
            pin = self.name()
            self.expect("(")
            expression = None if self.word == ")" else self.expression()
            self.expect(")")
            if expression is not None:
                pins.append((pin, expression))
            if self.word == ",":
                self.advance()
            elif self.word != ")":
                self.fail(f"unparsed connection of {shown(name)} at {self.word!r}")
        self.advance()
        self.expect(";")
        self.instances.append((master, name, pins, start))

    def expression(self):
        if self.word == "{":
            self.advance()
            parts = [self.expression()]
            while self.word == ",":
                self.advance()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts, self.at)
        if self.kind == "constant":
            at = self.at
            word = self.advance()
            width = word.split("'")[0]
            if not width:
                self.fail(f"unsized constant {word}", at)
            return ("constant", int(width), at)
        at = self.at
        net = self.name()
        if self.word != "[":
            return ("net", net, at)
        self.advance()
        high = self.number()
        low = high
        if self.word == ":":
            self.advance()
            low = self.number()
        self.expect("]")
        return ("select", (net, high, low), at)

    def bits(self, expression):
        kind, value, at = expression
        if kind == "concat":
            return [bit for part in value for bit in self.bits(part)]
        if kind == "constant":
            return [None] * value
        if kind == "net":
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return [value]
        net, high, low = value
        if net not in self.ranges:
            self.fail(f"bit select of {shown(net)}, which is not a bus", at)
        first, last = self.ranges[net]
        if not (min(first, last) <= min(high, low) and max(high, low) <= max(first, last)):
            self.fail(f"select [{high}:{low}] outside {shown(net)}[{first}:{last}]", at)
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]


# ==============================================================================
# Connectivity
# ==============================================================================

class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.names = []
        self.cells = []
        self.pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.alias = {}

        for left, right, at in netlist.assigns:
            left_bits, right_bits = netlist.bits(left), netlist.bits(right)
            if len(left_bits) != len(right_bits) or None in left_bits:
                netlist.fail("assign with sides of different widths or a constant on the left", at)
            for target, source in zip(left_bits, right_bits):
                if source is not None:
                    self.alias[target] = source

        for port in netlist.ports:
            for bit in netlist.bits(("net", port, 0)):
                if netlist.directions[port] == "input":
                    self.drive(self.net(bit), ("port", bit), 0)
                else:
                    self.outputs[self.net(bit)] = bit

        for master_name, name, connections, at in netlist.instances:
            master = masters.get(master_name)
            if master is None:
                netlist.fail(f"unknown master {master_name} of {shown(name)}, in none of the LEFs", at)
            index = len(self.cells)
            self.names.append(shown(name))
            self.cells.append(master)
            pins = {}
            for pin, expression in connections:
                bits = netlist.bits(expression)
                if pin in master.buses:
                    low, high = master.buses[pin]
                    pin_bits = [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
                elif pin in master.directions:
                    pin_bits = [pin]
                else:
                    netlist.fail(f"{master_name} has no pin {pin} ({shown(name)})", at)
                if len(bits) != len(pin_bits):
                    netlist.fail(f"{shown(name)}.{pin} takes {len(pin_bits)} bits, given {len(bits)}", at)
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit is None:
                        continue
                    net = self.net(bit)
                    pins[pin_bit] = net
                    direction = master.directions[pin_bit]
                    if direction == "OUTPUT":
                        self.drive(net, (index, pin_bit), at)
                    elif direction == "INPUT":
                        self.loads[net].append((index, pin_bit))
                    else:
                        netlist.fail(f"{shown(name)}.{pin_bit} is {direction}, neither input nor output", at)
            self.pins.append(pins)

    def net(self, bit):
        seen = set()
        while bit in self.alias:
            if bit in seen:
                raise Unreadable(f"{self.netlist.path}: assigns form a loop at {shown(bit)}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def drive(self, net, source, at):
        if net in self.driver:
            self.netlist.fail(f"net {shown(net)} has two drivers", at)
        self.driver[net] = source

    def describe(self, source):
        if source[0] == "port":
            return shown(source[1])
        index, pin = source
        return f"{self.names[index]}/{pin}"

    def only_input(self, index):
        master = self.cells[index]
        pin = master.input_pin()
        if pin is None or pin not in self.pins[index]:
            raise Unreadable(f"{self.netlist.path}: {self.names[index]} ({master.name}) has no single connected input")
        return self.pins[index][pin]

    def only_output(self, index):
        master = self.cells[index]
        outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
        if len(outputs) != 1 or outputs[0] not in self.pins[index]:
            raise Unreadable(f"{self.netlist.path}: {self.names[index]} ({master.name}) has no single connected output")
        return self.pins[index][outputs[0]]


# ==============================================================================
# Chains
# ==============================================================================

def start_of(design, hold):
    """The first driver upstream that is not a buffer, and the buffers passed."""
    net = design.only_input(hold)
    passed = 0
    seen = set()
    while True:
        if net in seen:
            raise Unreadable(f"{design.netlist.path}: buffers upstream of {design.names[hold]} form a loop")
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            raise Unreadable(f"{design.netlist.path}: net {shown(net)} upstream of {design.names[hold]} has no driver")
        if source[0] == "port":
            return source, passed
        if design.cells[source[0]].kind != "buffer":
            return source, passed
        passed += 1
        net = design.only_input(source[0])


def ends_of(design, hold):
    """Every load downstream through buffers that is not a buffer, and output ports."""
    ends = []
    stack = [design.only_output(hold)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            raise Unreadable(f"{design.netlist.path}: buffers downstream of {design.names[hold]} form a loop")
        seen.add(net)
        if net in design.outputs:
            ends.append(("port", design.outputs[net]))
        for index, pin in design.loads.get(net, ()):
            if design.cells[index].kind == "buffer":
                stack.append(design.only_output(index))
            else:
                ends.append((index, pin))
    return ends


def start_kind(design, source):
    if source[0] == "port":
        return "input port"
    index, pin = source
    kind = design.cells[index].kind
    if kind == "flop":
        return "flop"
    if kind in ("logic", "inverter"):
        return "logic"
    if kind == "sram":
        return "SRAM"
    if kind == "partition":
        return "partition pin"
    return f"{kind} {pin}"


def end_kind(design, end):
    if end[0] == "port":
        return "port"
    index, pin = end
    kind = design.cells[index].kind
    if kind == "flop":
        return {"SI": "scan-in link", "D": "data input", "SE": "scan enable"}.get(pin, f"flop {pin}")
    if kind == "gate":
        return "clock-gate enable" if pin in ("ENA", "SE") else f"clock gate {pin}"
    if kind in ("logic", "inverter"):
        return "logic"
    if kind == "sram":
        return "SRAM pin"
    if kind == "partition":
        return "port"
    return f"{kind} {pin}"


# ==============================================================================
# Clock paths
# ==============================================================================

class Clocks:
    """Clock path of a net from its root, through buffers, inverters and gates."""

    def __init__(self, design):
        self.design = design
        self.paths = {}

    def path(self, net):
        trail = []
        while net not in self.paths:
            if net in trail:
                raise Unreadable(f"{self.design.netlist.path}: clock path through {shown(net)} forms a loop")
            trail.append(net)
            source = self.design.driver.get(net)
            if source is None or source[0] == "port" or self.design.cells[source[0]].kind == "partition":
                self.paths[net] = (net,)
                trail.pop()
                break
            index, pin = source
            kind = self.design.cells[index].kind
            if kind in ("buffer", "inverter"):
                net = self.design.only_input(index)
            elif kind == "gate" and pin == "GCLK":
                net = self.design.pins[index].get("CLK")
                if net is None:
                    raise Unreadable(f"{self.design.netlist.path}: clock gate {self.design.names[index]} has no CLK")
            else:
                raise Unreadable(f"{self.design.netlist.path}: clock net {shown(trail[-1])} is driven by "
                                 f"{self.design.names[index]} ({self.design.cells[index].name}), not a clock cell")
        for child in reversed(trail):
            self.paths[child] = self.paths[net] + (child,)
            net = child
        return self.paths[net]

    def of_flop(self, index):
        net = self.design.pins[index].get("CLK")
        if net is None:
            raise Unreadable(f"{self.design.netlist.path}: flop {self.design.names[index]} has no CLK")
        return self.path(net)

    def gate(self, path):
        """The clock gate nearest the flop on a clock path."""
        for net in reversed(path):
            source = self.design.driver.get(net)
            if source and source[0] != "port" and self.design.cells[source[0]].kind == "gate":
                return self.design.names[source[0]]
        return None

    @staticmethod
    def relation(launch, capture):
        """Relation and the depth of the last shared net, the root at depth 0."""
        if launch[0] != capture[0]:
            return "other clock", None
        shared = 0
        while shared < min(len(launch), len(capture)) and launch[shared] == capture[shared]:
            shared += 1
        if launch == capture:
            return "same leaf", len(launch) - 1
        if shared == len(launch) - 1 == len(capture) - 1:
            return "sibling leaves", shared - 1
        return "parted higher", shared - 1


# ==============================================================================
# Logic cones
# ==============================================================================

COMBINATIONAL = ("logic", "inverter", "buffer")


class Cones:
    """Kinds of the pins that a combinational cell reaches through logic."""

    def __init__(self, design):
        self.design = design
        self.kinds = {}
        self.pending = set()

    def loads(self, index):
        design = self.design
        for pin, direction in design.cells[index].directions.items():
            net = design.pins[index].get(pin)
            if direction != "OUTPUT" or net is None:
                continue
            if net in design.outputs:
                yield None, "port"
            for load, load_pin in design.loads.get(net, ()):
                yield load, load_pin

    def behind(self, index):
        design = self.design
        stack = [(index, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in self.kinds:
                continue
            if not expanded:
                if cell in self.pending:
                    continue
                self.pending.add(cell)
                stack.append((cell, True))
                stack += [(load, False) for load, _ in self.loads(cell)
                          if load is not None and design.cells[load].kind in COMBINATIONAL
                          and load not in self.kinds and load not in self.pending]
                continue
            kinds = set()
            for load, pin in self.loads(cell):
                if load is None:
                    kinds.add(pin)
                elif design.cells[load].kind in COMBINATIONAL:
                    kinds |= self.kinds.get(load, frozenset())
                else:
                    kinds.add(end_kind(design, (load, pin)))
            self.kinds[cell] = frozenset(kinds)
        return self.kinds[index]


# ==============================================================================
# Classes
# ==============================================================================

class Hold:
    def __init__(self, name, master, start, start_kind, passed, ends, end_kinds):
        self.name = name
        self.master = master
        self.start = start
        self.start_kind = start_kind
        self.passed = passed
        self.ends = ends
        self.end_kinds = end_kinds
        self.end_class = None
        self.cause = None
        self.relation = None
        self.depth = None
        self.gates = None
        self.behind = None
        self.stage = None


def classify(design, clocks, cones, index):
    name = design.names[index]
    start, passed = start_of(design, index)
    ends = ends_of(design, index)
    if not ends:
        raise Unreadable(f"{design.netlist.path}: hold buffer {name} drives no load and no port")
    kinds = [end_kind(design, end) for end in ends]
    hold = Hold(name, design.cells[index], start, start_kind(design, start), passed, ends, kinds)

    unknown = sorted(set(kinds) - set(END_CLASSES))
    if unknown:
        raise Unreadable(f"{design.netlist.path}: hold buffer {name} ends on {', '.join(unknown)}, "
                         f"which has no class ({design.describe(ends[kinds.index(unknown[0])])})")
    hold.end_class = next(kind for kind in END_CLASSES if kind in kinds)

    # Port first, then the chosen end
    level_port = hold.start_kind == "input port" or any(end[0] == "port" for end in ends)
    partition_port = hold.start_kind == "partition pin" or any(
        end[0] != "port" and design.cells[end[0]].kind == "partition" for end in ends)
    if hold.end_class == "scan enable":
        hold.cause = "scan enable"
    elif level_port:
        hold.cause = "port register"
    elif partition_port:
        hold.cause = "partition port"
    elif hold.end_class == "scan-in link":
        hold.cause = "scan-in link"
    elif hold.end_class == "SRAM pin" or hold.start_kind == "SRAM":
        hold.cause = "SRAM pin"
    elif hold.end_class == "clock-gate enable":
        hold.cause = "clock-gate enable"
    elif hold.end_class == "data input" and hold.start_kind == "flop":
        hold.cause = "data input"
    elif hold.start_kind == "logic" or hold.end_class == "logic":
        hold.cause = "logic ahead of a data input"
    else:
        raise Unreadable(f"{design.netlist.path}: hold buffer {name} from {hold.start_kind} "
                         f"{design.describe(start)} to {hold.end_class} has no cause class")

    # What the logic at the chain's ends reaches
    if hold.end_class == "logic":
        reached = set()
        for end, kind in zip(ends, kinds):
            if kind == "logic":
                reached |= cones.behind(end[0])
        hold.behind = " + ".join(kind for kind in END_CLASSES + sorted(reached - set(END_CLASSES))
                                 if kind in reached) or "nothing"

    # Launch and capture clocks, the farthest apart of all capture flops
    if hold.start_kind == "flop" and hold.end_class in ("scan-in link", "data input"):
        launch = clocks.of_flop(start[0])
        found = []
        for end, kind in zip(ends, kinds):
            if kind == hold.end_class:
                capture = clocks.of_flop(end[0])
                relation = Clocks.relation(launch, capture)
                found.append((RELATIONS.index(relation[0]), -(relation[1] or 0), relation, capture))
        _, _, (hold.relation, hold.depth), capture = max(found)
        hold.gates = (clocks.gate(launch), clocks.gate(capture))
        if hold.cause == "data input":
            hold.cause = f"data input, {hold.relation}"
    return hold


def hold_buffers(design):
    clocks = Clocks(design)
    cones = Cones(design)
    holds = []
    for index, name in enumerate(design.names):
        if not HOLD_NAME.match(name):
            continue
        if design.cells[index].kind != "buffer":
            raise Unreadable(f"{design.netlist.path}: {name} is a {design.cells[index].name}, not a buffer")
        holds.append(classify(design, clocks, cones, index))
    if not holds:
        raise Unreadable(f"{design.netlist.path}: no hold buffers")
    return holds


def stage_names(path):
    text = read_text(path, "stage netlist")
    if not re.search(r"^\s*endmodule\s*$", text, re.M):
        raise Unreadable(f"{path}: stage netlist has no endmodule")
    return set(STAGE_HOLD.findall(text))


# ==============================================================================
# Tables
# ==============================================================================

def table(heading, rows, total):
    """A simple reST table of class, buffers, pins, area and share."""
    width = max([len(heading), len("total")] + [len(row[0]) for row in rows])
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 9}  {'=' * 7}"
    lines = [rule, f"{heading:<{width}}  {'buffers':>7}  {'area um2':>9}  {'share':>7}", rule]
    for label, count, area in rows + [("total", total[0], total[1])]:
        share = 100.0 * count / total[0]
        lines.append(f"{label:<{width}}  {count:>7,}  {area:>9.2f}  {share:>6.1f}%")
    lines.append(rule)
    return lines


def counted(holds, key, order):
    counts, areas = Counter(), Counter()
    for hold in holds:
        counts[key(hold)] += 1
        areas[key(hold)] += hold.master.area
    extra = sorted(set(counts) - set(order))
    return [(label, counts[label], areas[label]) for label in list(order) + extra if counts[label]]


def small_table(headings, rows):
    """A simple reST table, text columns to the left and numbers to the right."""
    widths = [max(len(f"{item:,}" if isinstance(item, int) else str(item)) for item in column)
              for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(items, heading=False):
        cells = []
        for item, width in zip(items, widths):
            if isinstance(item, int):
                cells.append(f"{item:>{width},}")
            elif heading and item != items[0] and all(isinstance(row[len(cells)], int) for row in rows):
                cells.append(f"{item:>{width}}")
            else:
                cells.append(f"{item:<{width}}")
        return "  ".join(cells).rstrip()
    return [rule, line(headings, True), rule] + [line(row) for row in rows] + [rule]


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_name(design, source):
    if source[0] == "port":
        return bus(shown(source[1]))
    index, pin = source
    return f"{re.sub(r'[0-9]+$', '*', design.names[index])}/{bus(pin)}"


def domain(gates):
    launch, capture = gates
    if launch is None and capture is None:
        return "both ungated"
    if launch == capture:
        return "same clock gate"
    if launch is None:
        return "ungated to gated"
    if capture is None:
        return "gated to ungated"
    return "between two clock gates"


DOMAINS = ["both ungated", "same clock gate", "ungated to gated", "gated to ungated", "between two clock gates"]


def report(design, holds, stages):
    path = design.netlist.path
    total = (len(holds), sum(hold.master.area for hold in holds))
    lines = [f"Hold buffers of {design.netlist.module} ({path})", ""]

    lines += ["By chain end", ""] + table("end", counted(holds, lambda hold: hold.end_class, END_CLASSES), total)
    mixed = Counter(" + ".join(kind for kind in END_CLASSES if kind in hold.end_kinds)
                    for hold in holds if len(set(hold.end_kinds)) > 1)
    count = sum(mixed.values())
    lines += ["", f"{count} {'buffer ends' if count == 1 else 'buffers end'} on pins of more than one kind, "
              "classed by", "the first kind in the order of the table.", ""]
    if mixed:
        lines += small_table(["ends", "buffers"], mixed.most_common()) + [""]

    behind = Counter(hold.behind for hold in holds if hold.behind is not None)
    if behind:
        lines += ["Chains that end on logic, by the pins that the logic reaches", ""]
        lines += small_table(["pins behind the logic", "buffers"], behind.most_common()) + [""]

    lines += ["By cause", ""] + table("cause", counted(holds, lambda hold: hold.cause, CAUSE_CLASSES), total)

    # Flop to flop, by the clock paths of launch and capture
    links = [hold for hold in holds if hold.relation is not None]
    columns = [("scan-in link", lambda hold: hold.cause == "scan-in link"),
               ("data input", lambda hold: hold.cause.startswith("data input"))]
    if links:
        lines += ["", "Flop to flop chains by clock relation of launch and capture flop", ""]
        rows = [[relation] + [sum(1 for hold in links if hold.relation == relation and test(hold))
                              for _, test in columns] for relation in RELATIONS]
        lines += small_table(["relation"] + [name for name, _ in columns], [row for row in rows if any(row[1:])])

        depths = sorted({hold.depth for hold in links if hold.relation != "same leaf" and hold.depth is not None})
        lines += ["", "Flop to flop chains off one leaf, by depth of the last shared clock net (root 0)", ""]
        lines += small_table(["depth"] + [name for name, _ in columns],
                             [[depth] + [sum(1 for hold in links if hold.depth == depth and
                                             hold.relation != "same leaf" and test(hold)) for _, test in columns]
                              for depth in depths])

        lines += ["", "Flop to flop chains by clock gate of launch and capture flop", ""]
        rows = [[name] + [sum(1 for hold in links if domain(hold.gates) == name and test(hold))
                          for _, test in columns] for name in DOMAINS]
        lines += small_table(["clock gates"] + [name for name, _ in columns], [row for row in rows if any(row[1:])])

    ports = Counter()
    for hold in holds:
        if hold.cause not in ("port register", "partition port"):
            continue
        names = set()
        if hold.start_kind in ("input port", "partition pin"):
            names.add(("start", port_name(design, hold.start)))
        for end in hold.ends:
            if end[0] == "port" or design.cells[end[0]].kind == "partition":
                names.add(("end", port_name(design, end)))
        for side, name in names:
            ports[(hold.cause, name, side)] += 1
    if ports:
        lines += ["", "Port registers by port, at the start or the end of the chain", ""]
        lines += small_table(["cause", "port", "side", "buffers"],
                             [[cause, name, side, count] for (cause, name, side), count in
                              sorted(ports.items(), key=lambda item: (CAUSE_CLASSES.index(item[0][0]),
                                                                      -item[1], item[0][1]))])

    if stages:
        first = Counter(hold.stage for hold in holds)
        rows = [[name, len(names), first[name]] for name, names in stages] + \
               [[path.stem, len(holds), first[path.stem]]]
        lines += ["", "Hold buffers by stage netlist", ""]
        lines += small_table(["stage", "in netlist", "first found"], rows)
    return "\n".join(lines) + "\n"


def write_tsv(path, design, holds):
    rows = ["\t".join(["name", "master", "stage", "end", "cause", "relation", "depth", "clock gates",
                       "behind the logic", "buffers upstream", "start", "ends"])]
    for hold in holds:
        ends = ",".join(design.describe(end) for end in hold.ends)
        depth = "" if hold.depth is None else str(hold.depth)
        gates = "" if hold.gates is None else " > ".join(gate or "ungated" for gate in hold.gates)
        rows.append("\t".join([hold.name, hold.master.name, hold.stage or "", hold.end_class, hold.cause,
                               hold.relation or "", depth, gates, hold.behind or "", str(hold.passed),
                               design.describe(hold.start), ends]))
    Path(path).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of a level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=NETLIST",
                        help="earlier stage netlist, in flow order")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--tsv", help="file for one row a hold buffer")
    args = parser.parse_args()

    for stale in (args.out, args.tsv):
        if stale:
            Path(stale).unlink(missing_ok=True)

    try:
        masters = read_lefs(args.lef)
        design = Design(Netlist(args.netlist), masters)
        holds = hold_buffers(design)

        stages = []
        for item in args.stage:
            name, _, stage_path = item.partition("=")
            if not stage_path:
                raise Unreadable(f"--stage {item}: expected NAME=NETLIST")
            stages.append((name, stage_names(stage_path)))
        for hold in holds:
            hold.stage = next((name for name, names in stages if hold.name in names), Path(args.netlist).stem)

        # Counted from the text apart from the parse, so that no buffer is lost
        count = len(STAGE_HOLD.findall(design.netlist.text))
        for label, key in (("end", lambda hold: hold.end_class), ("cause", lambda hold: hold.cause)):
            classes = Counter(key(hold) for hold in holds)
            if None in classes or sum(classes.values()) != count:
                raise Unreadable(f"{args.netlist}: {sum(classes.values())} buffers classed by {label}, "
                                 f"{count} hold instances in the text")
    except Unreadable as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)

    text = report(design, holds, stages)
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    if args.tsv:
        Path(args.tsv).parent.mkdir(parents=True, exist_ok=True)
        write_tsv(args.tsv, design, holds)


if __name__ == "__main__":
    main()
