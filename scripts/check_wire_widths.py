#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_wire_widths.py   Routed wires of final layouts at default width
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

WIRE_KEYWORDS = {"COVER", "FIXED", "ROUTED", "NOSHIELD"}
VIA_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_USES = {"ANALOG", "CLOCK", "GROUND", "POWER", "RESET", "SCAN", "SIGNAL", "TIEOFF"}
NET_SOURCES = {"DIST", "NETLIST", "TEST", "TIMING", "USER"}
NET_PATTERNS = {"BALANCED", "STEINER", "TRUNK", "WIREDLOGIC"}
SHOWN_NETS = 20

# Blocks of a LEF file that end with END and their own name
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
TOKEN = re.compile(r'"[^"]*"|\S+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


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


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not an integer")


# ==============================================================================
# Technology LEF
# ==============================================================================

def lef_tokens(text):
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


def read_layers(paths):
    """Default WIDTH in um of every routing layer of the LEF files."""
    widths = {}
    for path in paths:
        tokens = lef_tokens(read_text(path, "LEF"))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("UNITS", "PROPERTYDEFINITIONS"):
                name, body = token, index + 1
            elif token in LEF_BLOCKS and index + 1 < len(tokens):
                name, body = tokens[index + 1], index + 2
            else:
                index += 1
                continue
            end = body
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise Unreadable(f"{path}: {token} {name} has no END {name}")
            if token == "LAYER":
                statements = [[]]
                for word in tokens[body:end]:
                    if word == ";":
                        statements.append([])
                    else:
                        statements[-1].append(word)
                if ["TYPE", "ROUTING"] in statements:
                    found = {statement[1] for statement in statements if len(statement) == 2 and statement[0] == "WIDTH"}
                    if len(found) != 1:
                        raise Unreadable(f"{path}: routing layer {name} has {len(found)} default widths")
                    try:
                        width = float(found.pop())
                    except ValueError:
                        raise Unreadable(f"{path}: width of layer {name} is not a number")
                    if name in widths and widths[name] != width:
                        raise Unreadable(f"{path}: layer {name} is defined again with another width")
                    widths[name] = width
            index = end + 2
    if not widths:
        raise Unreadable(f"no routing layer in {' '.join(map(str, paths))}")
    return widths


# ==============================================================================
# DEF sections
# ==============================================================================

def def_events(path, names):
    """Events of a DEF file: its UNITS, and the start, statements and end of
    the named sections. A statement is a list of (token, line number) that
    ends before its semicolon. Other sections are passed over."""
    text = read_text(path, "DEF")
    current = None
    skipped = None
    statement = []
    for line_number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if skipped:
            if stripped == f"END {skipped}":
                skipped = None
            continue
        if current is None:
            header = re.match(r"^([A-Z]+)\s+(\d+)\s*;$", stripped)
            if header and header.group(1) in names:
                current = header.group(1)
                yield ("begin", current, int(header.group(2)), line_number)
            elif header or stripped == "PROPERTYDEFINITIONS":
                skipped = header.group(1) if header else stripped
            elif stripped.startswith("UNITS "):
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", stripped)
                if not match:
                    raise Unreadable(f"{path}:{line_number}: unparsed line '{stripped}'")
                yield ("units", int(match.group(1)), line_number)
            continue
        if stripped == f"END {current}":
            if statement:
                raise Unreadable(f"{path}:{statement[0][1]}: statement without its semicolon")
            yield ("end", current, line_number)
            current = None
            continue
        for token in TOKEN.findall(line):
            if token.startswith("#"):
                break
            if token == ";":
                yield ("statement", current, statement)
                statement = []
            else:
                statement.append((token, line_number))
    if current or skipped:
        raise Unreadable(f"{path}: the file ends inside the {current or skipped} section")


class Statement:
    """Tokens of one statement, read from the front."""

    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def where(self):
        if not self.tokens:
            return str(self.path)
        return f"{self.path}:{self.tokens[min(self.index, len(self.tokens) - 1)][1]}"

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position][0] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'}")
        self.index += 1
        return token

    def fail(self, what):
        token = self.peek()
        shown = "the end of the statement" if token is None else f"'{token}'"
        raise Unreadable(f"{self.where()}: unparsed at {shown}, {what}")


# ==============================================================================
# Non-default rules
# ==============================================================================

def read_rule(path, tokens, layers, rules):
    statement = Statement(path, tokens)
    statement.take("-")
    name = statement.take()
    if name in rules:
        statement.index -= 1
        statement.fail(f"rule {name} twice")
    rule = {"widths": {}, "spacings": {}}
    while statement.peek() is not None:
        statement.take("+")
        keyword = statement.take()
        if keyword == "HARDSPACING":
            continue
        if keyword == "LAYER":
            layer = statement.take()
            if layer not in layers:
                statement.index -= 1
                statement.fail(f"rule {name} names layer {layer}, which is no routing layer of the LEF")
            statement.take("WIDTH")
            rule["widths"][layer] = integer(statement.take(), statement.where())
            while statement.peek() in ("SPACING", "WIREEXT"):
                option = statement.take()
                value = integer(statement.take(), statement.where())
                if option == "SPACING":
                    rule["spacings"][layer] = value
        elif keyword in ("VIA", "VIARULE"):
            statement.take()
        elif keyword == "MINCUTS":
            statement.take()
            integer(statement.take(), statement.where())
        elif keyword == "PROPERTY":
            while statement.peek() not in (None, "+"):
                statement.take()
        else:
            statement.index -= 1
            statement.fail(f"in rule {name}")
    rules[name] = rule


# ==============================================================================
# Nets
# ==============================================================================

class Wiring:
    """Every routed segment and patch of the NETS section, with the width
    that its rule gives it."""

    def __init__(self, path, layers, rules, units):
        self.path = path
        self.layers = layers
        self.rules = rules
        self.units = units
        self.nets = 0
        self.routed = 0
        self.ruled = {}
        self.by_layer = {}
        self.patches = {}
        self.wide = {}
        self.rule_layers = {}

    def default(self, layer):
        return round(self.layers[layer] * self.units)

    def width(self, statement, net, rule, layer, taper, taper_rule):
        if taper:
            return self.default(layer)
        name = taper_rule or rule
        if name is None:
            return self.default(layer)
        widths = self.rules[name]["widths"]
        if layer not in widths:
            statement.fail(f"rule {name} gives no width on {layer}, which net {net} uses")
        self.rule_layers.setdefault((name, layer), set()).add(net)
        return widths[layer]

    def segment(self, net, layer, width, start, end):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        widths = self.by_layer.setdefault(layer, {})
        count, total = widths.get(width, (0, 0))
        widths[width] = (count + 1, total + length)
        if width != self.default(layer):
            faults = self.wide.setdefault(net, {})
            count, total = faults.get((layer, width, "segment"), (0, 0))
            faults[(layer, width, "segment")] = (count + 1, total + length)

    def patch(self, net, layer, box):
        width = min(box[2] - box[0], box[3] - box[1])
        count, widest = self.patches.get(layer, (0, 0))
        self.patches[layer] = (count + 1, max(widest, width))
        if width > self.default(layer):
            faults = self.wide.setdefault(net, {})
            count, total = faults.get((layer, width, "patch"), (0, 0))
            faults[(layer, width, "patch")] = (count + 1, total)

    def read_net(self, tokens):
        statement = Statement(self.path, tokens)
        statement.take("-")
        net = statement.take()
        if net == "MUSTJOIN":
            statement.take("(")
            statement.take()
            statement.take()
            statement.take(")")
        while statement.peek() == "(":
            statement.take("(")
            statement.take()
            statement.take()
            if statement.peek() == "+" and statement.peek(1) == "SYNTHESIZED":
                statement.index += 2
            statement.take(")")

        rule = None
        wiring = []
        while statement.peek() is not None:
            statement.take("+")
            keyword = statement.take()
            if keyword == "NONDEFAULTRULE":
                rule = statement.take()
                if rule not in self.rules:
                    statement.index -= 1
                    statement.fail(f"net {net} names rule {rule}, which the NONDEFAULTRULES section lacks")
            elif keyword in WIRE_KEYWORDS:
                start = statement.index
                while statement.peek() not in (None, "+"):
                    statement.index += 1
                wiring.append((start, statement.index))
            elif keyword in ("SHIELDNET", "ORIGINAL", "FREQUENCY", "ESTCAP"):
                statement.take()
            elif keyword in ("XTALK", "WEIGHT"):
                integer(statement.take(), statement.where())
            elif keyword == "FIXEDBUMP":
                continue
            elif keyword in ("USE", "SOURCE", "PATTERN"):
                allowed = {"USE": NET_USES, "SOURCE": NET_SOURCES, "PATTERN": NET_PATTERNS}[keyword]
                if statement.take() not in allowed:
                    statement.index -= 1
                    statement.fail(f"{keyword} of net {net}")
            elif keyword == "PROPERTY":
                while statement.peek() not in (None, "+"):
                    statement.take()
            else:
                statement.index -= 1
                statement.fail(f"in net {net}")

        # The rule applies to every wire of the net, written before or after it
        self.nets += 1
        if rule:
            self.ruled.setdefault(rule, set()).add(net)
        for start, end in wiring:
            statement.index = start
            self.read_wiring(statement, end, net, rule)
        if wiring:
            self.routed += 1

    def read_wiring(self, statement, end, net, rule):
        while statement.index < end:
            layer = statement.take()
            if layer not in self.layers:
                statement.index -= 1
                statement.fail(f"net {net} is routed on {layer}, which is no routing layer of the LEF")
            taper = taper_rule = False
            if statement.peek() == "TAPER":
                statement.index += 1
                taper = True
            elif statement.peek() == "TAPERRULE":
                statement.index += 1
                taper_rule = statement.take()
                if taper_rule not in self.rules:
                    statement.index -= 1
                    statement.fail(f"net {net} names taper rule {taper_rule}, which the NONDEFAULTRULES section lacks")
            if statement.peek() == "STYLE":
                statement.fail(f"net {net} is drawn in a style, whose width is not read")
            width = self.width(statement, net, rule, layer, taper, taper_rule)

            point = None
            after_via = None
            while statement.index < end and statement.peek() != "NEW":
                if statement.peek() == "MASK":
                    statement.index += 2
                token = statement.peek()
                if token in ("(", "VIRTUAL"):
                    if after_via:
                        statement.fail(f"a wire of net {net} goes on after via {after_via}, whose layers are not read")

                    # A virtual point joins the next one without a shape
                    virtual = token == "VIRTUAL"
                    if virtual:
                        statement.index += 1
                    statement.take("(")
                    x = statement.take()
                    y = statement.take()
                    if statement.peek() != ")" and not virtual:
                        integer(statement.take(), statement.where())
                    statement.take(")")
                    if point is None and (x == "*" or y == "*"):
                        statement.fail(f"the first point of a wire of net {net} repeats another")
                    x = point[0] if x == "*" else integer(x, statement.where())
                    y = point[1] if y == "*" else integer(y, statement.where())
                    if point is not None and not virtual:
                        self.segment(net, layer, width, point, (x, y))
                    point = (x, y)
                elif token == "RECT":
                    statement.take("RECT")
                    statement.take("(")
                    box = [integer(statement.take(), statement.where()) for _ in range(4)]
                    statement.take(")")
                    if point is None:
                        statement.fail(f"a patch of net {net} has no point")
                    self.patch(net, layer, box)
                else:
                    if point is None:
                        statement.fail(f"via {token} of net {net} has no point")
                    after_via = statement.take()
                    if statement.peek() in VIA_ORIENTS:
                        statement.index += 1
            if statement.index < end:
                statement.take("NEW")


# ==============================================================================
# Report
# ==============================================================================

def um(value, units):
    return f"{value / units:.3f}"


def check(path, layers):
    units = None
    rules = {}
    wiring = None
    counts = {}
    for event in def_events(path, {"NETS", "NONDEFAULTRULES"}):
        kind, name = event[0], event[1]
        if kind == "units":
            units = name
        elif kind == "begin":
            if name in counts:
                raise Unreadable(f"{path}:{event[3]}: a second {name} section")
            if name == "NONDEFAULTRULES" and "NETS" in counts:
                raise Unreadable(f"{path}:{event[3]}: NONDEFAULTRULES after NETS")
            if units is None:
                raise Unreadable(f"{path}:{event[3]}: {name} before UNITS DISTANCE MICRONS")
            counts[name] = (event[2], event[3], 0)
            if name == "NETS":
                wiring = Wiring(path, layers, rules, units)
        elif kind == "statement":
            if name == "NETS":
                wiring.read_net(event[2])
            else:
                read_rule(path, event[2], layers, rules)
            count, line, found = counts[name]
            counts[name] = (count, line, found + 1)
        else:
            count, line, found = counts[name]
            if found != count:
                raise Unreadable(f"{path}:{line}: {name} says {count}, {found} found")
    if "NETS" not in counts:
        raise Unreadable(f"{path}: no NETS section")
    if wiring.nets == 0:
        raise Unreadable(f"{path}:{counts['NETS'][1]}: the NETS section is empty")
    if not wiring.by_layer:
        raise Unreadable(f"{path}: no net has a routed wire")

    print(f"{path}: {wiring.nets} nets, {wiring.routed} routed, "
          f"{sum(len(names) for names in wiring.ruled.values())} under a non-default rule")
    for name, rule in rules.items():
        wide = [layer for layer, width in rule["widths"].items() if width != wiring.default(layer)]
        used = sorted({layer for (ruled, layer) in wiring.rule_layers if ruled == name})
        if wide:
            text = "widths " + ", ".join(f"{layer} {um(rule['widths'][layer], units)} (default {layers[layer]:.3f})"
                                         for layer in wide)
        else:
            text = "default widths" + (", spacing only" if rule["spacings"] else "")
        print(f"  rule {name}: {text}; {len(wiring.ruled.get(name, ()))} nets, wired on {' '.join(used) or 'no layer'}")
    print(f"  {'layer':6} {'default um':>10} {'segments':>9} {'length um':>10} {'patches':>8}  widths um (segments)")
    for layer in sorted(wiring.by_layer, key=list(layers).index):
        widths = wiring.by_layer[layer]
        segments = sum(count for count, _ in widths.values())
        length = sum(total for _, total in widths.values())
        shown = ", ".join(f"{um(width, units)} ({count})" for width, (count, _) in sorted(widths.items()))
        patches = wiring.patches.get(layer, (0, 0))[0]
        print(f"  {layer:6} {layers[layer]:>10.3f} {segments:>9} {length / units:>10.1f} {patches:>8}  {shown}")
    print("  Special nets (power straps) and vias are out of scope; a patch counts as wire where it is")
    print("  wider than the default width both ways.")

    faults = []
    for net in sorted(wiring.wide):
        for (layer, width, kind), (count, length) in sorted(wiring.wide[net].items()):
            if kind == "segment":
                what = f"{length / units:.1f} um of wire in {count} {'segment' if count == 1 else 'segments'}"
            else:
                what = f"{count} {'patch' if count == 1 else 'patches'}"
            faults.append(f"{net}: {layer} at {um(width, units)} um (default {layers[layer]:.3f} um), {what}")
    return len(wiring.wide), faults


def main():
    parser = argparse.ArgumentParser(description="Routed wires of final layouts at their layers' default width")
    parser.add_argument("defs", nargs="+", help="final DEF of a level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the routing layers")
    args = parser.parse_args()

    failed = []
    try:
        layers = read_layers(args.lef)
        for path in args.defs:
            nets, faults = check(path, layers)
            for fault in faults[:SHOWN_NETS]:
                print(f"  wide  {fault}")
            if len(faults) > SHOWN_NETS:
                print(f"  wide  ... {len(faults)} in all")
            if nets:
                failed.append(f"{path} ({nets} nets)")
            print()
    except Unreadable as error:
        print(f"WIRE WIDTHS FAILED: {error}")
        return 2
    if failed:
        print(f"FAIL: wires of a non-default width in {', '.join(failed)}")
        return 1
    print(f"PASS: every routed wire at its layer's default width in {len(args.defs)} layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
