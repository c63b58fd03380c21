#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_splice.py   Nets of one SPEF replaced by another's
# ------------------------------------------------------------------------------
"""spef_splice.py TARGET SOURCE --net NAME [--net NAME ...] --out FILE

Writes FILE, a copy of TARGET in which the D_NET section of each named net is
that of SOURCE, with every name-map index of SOURCE renumbered to TARGET's.
Both files must share their design, units and delimiters, each named net must
connect the same pins in both, and every instance, net and port that a copied
section names must be in TARGET. Exits 1, writing nothing, on any other input
or on a line that it cannot parse."""

import argparse
import heapq
import os
import re
import sys
from pathlib import Path

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SHARED_KEYS = ["*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]
DIRECTIONS = {"I", "O", "B"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
INDEX = re.compile(r"\*(\d+)$")


class SpliceError(Exception):
    pass


def unescaped(name):
    return name.replace("\\", "")


def need_number(text, where):
    if not NUMBER.match(text):
        raise SpliceError(f"{where}: '{text}' is not a number")
    return float(text)


# ==============================================================================
# Reading
# ==============================================================================

class Spef:
    """A SPEF kept as its lines, with the header, name map, ports and the
    place of each D_NET section."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.header = {}
        self.names = {}
        self.indices = {}
        self.ports = set()
        self.sections = {}
        self.nets = set()
        self.instances = set()
        self.read()

    def where(self, number):
        return f"{self.path}:{number}"

    def read(self):
        if not self.path.is_file():
            raise SpliceError(f"{self.path} is missing")
        with self.path.open(encoding="ascii", errors="strict") as text:
            self.lines = text.read().splitlines()
        if not self.lines:
            raise SpliceError(f"{self.path} is empty")

        part = "header"
        section = None
        block = None
        for number, line in enumerate(self.lines, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            where = self.where(number)

            if part == "header":
                if key in HEADER_KEYS:
                    if key in self.header:
                        raise SpliceError(f"{where}: {key} given twice")
                    self.header[key] = " ".join(fields[1:])
                    continue
                if key == "*NAME_MAP" and len(fields) == 1:
                    part = "names"
                    continue
                if key == "*PORTS" and len(fields) == 1:
                    part = "ports"
                    continue
                raise SpliceError(f"{where}: unparsed header line: {line}")

            if part == "names":
                found = INDEX.match(key)
                if found and len(fields) == 2:
                    if key in self.names:
                        raise SpliceError(f"{where}: index {key} mapped twice")
                    self.names[key] = fields[1]
                    self.indices.setdefault(unescaped(fields[1]), []).append(key)
                    continue
                if key == "*PORTS" and len(fields) == 1:
                    part = "ports"
                    continue
                if key == "*D_NET":
                    part = "nets"
                else:
                    raise SpliceError(f"{where}: unparsed name map line: {line}")

            if part == "ports":
                if key == "*D_NET":
                    part = "nets"
                elif len(fields) >= 2 and fields[1] in DIRECTIONS and not key.startswith("*"):
                    self.ports.add(unescaped(key))
                    continue
                elif len(fields) >= 2 and fields[1] in DIRECTIONS and INDEX.match(key):
                    self.ports.add(unescaped(self.name_of(key, where)))
                    continue
                else:
                    raise SpliceError(f"{where}: unparsed port line: {line}")

            # D_NET sections
            if key == "*D_NET":
                if section is not None:
                    raise SpliceError(f"{where}: *D_NET inside the section of {section['net']}")
                if len(fields) != 3:
                    raise SpliceError(f"{where}: unparsed *D_NET line: {line}")
                need_number(fields[2], where)
                net = unescaped(self.name_of(fields[1], where))
                if net in self.sections:
                    raise SpliceError(f"{where}: second D_NET of {net}")
                if INDEX.match(fields[1]):
                    self.nets.add(fields[1])
                section = {"net": net, "first": number - 1, "conn": [], "cap": [], "res": []}
                block = None
                continue
            if section is None:
                raise SpliceError(f"{where}: unparsed line outside a D_NET section: {line}")
            if key in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                block = key
                continue
            if key == "*END" and len(fields) == 1:
                section["last"] = number - 1
                self.sections[section["net"]] = section
                section = None
                block = None
                continue
            if block == "*CONN" and key == "*I" and len(fields) >= 3 and fields[2] in DIRECTIONS:
                instance = fields[1].rsplit(self.delimiter(where), 1)[0]
                if INDEX.match(instance):
                    self.instances.add(instance)
                section["conn"].append(number - 1)
                continue
            if block == "*CONN" and key == "*P" and len(fields) >= 3 and fields[2] in DIRECTIONS:
                section["conn"].append(number - 1)
                continue
            if block == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit():
                need_number(fields[-1], where)
                section["cap"].append(number - 1)
                continue
            if block == "*RES" and len(fields) == 4 and fields[0].isdigit():
                need_number(fields[-1], where)
                section["res"].append(number - 1)
                continue
            raise SpliceError(f"{where}: unparsed line in the section of {section['net']}: {line}")

        if section is not None:
            raise SpliceError(f"{self.path}: the section of {section['net']} has no *END")
        if part != "nets":
            raise SpliceError(f"{self.path}: no D_NET section")
        for key in SHARED_KEYS:
            if key not in self.header:
                raise SpliceError(f"{self.path}: no {key} line")

    def delimiter(self, where=None):
        value = self.header.get("*DELIMITER", "")
        if len(value) != 1:
            raise SpliceError(f"{where or self.path}: the delimiter '{value}' is not one character")
        return value

    def name_of(self, token, where):
        if INDEX.match(token):
            if token not in self.names:
                raise SpliceError(f"{where}: index {token} is not in the name map")
            return self.names[token]
        return token

    def section_lines(self, net):
        section = self.sections[net]
        return self.lines[section["first"]:section["last"] + 1]


# ==============================================================================
# Renumbering
# ==============================================================================

class Renumber:
    """Takes a token of SOURCE to TARGET's index of the same net, instance or
    port, and fails on a name that TARGET does not hold as that kind."""

    def __init__(self, source, target):
        self.source = source
        self.target = target
        self.delimiter = target.delimiter()

    def index(self, token, kind, where):
        name = unescaped(self.source.name_of(token, where))
        if not INDEX.match(token):
            return token, name
        roles = {"net": self.target.nets, "instance": self.target.instances}[kind]
        found = [index for index in self.target.indices.get(name, []) if index in roles]
        if len(found) != 1:
            what = "not" if not found else f"{len(found)} times"
            raise SpliceError(f"{where}: {kind} {name} is {what} in {self.target.path}")
        return found[0], name

    def kind(self, token, where):
        if token in self.source.nets:
            return "net"
        if token in self.source.instances:
            return "instance"
        raise SpliceError(f"{where}: {token} ({self.source.name_of(token, where)}) is neither a net nor an instance "
                          f"of {self.source.path}")

    def node(self, token, where):
        if self.delimiter in token:
            head, tail = token.rsplit(self.delimiter, 1)
        else:
            head, tail = token, None
        if not INDEX.match(head):
            name = unescaped(head)
            if tail is None and name not in self.target.ports:
                raise SpliceError(f"{where}: port {name} is not in {self.target.path}")
            if tail is not None and name not in self.target.indices and name not in self.target.ports:
                raise SpliceError(f"{where}: {name} is not in {self.target.path}")
            return token
        index, _ = self.index(head, self.kind(head, where), where)
        return index if tail is None else f"{index}{self.delimiter}{tail}"

    def section(self, net):
        lines = self.source.section_lines(net)
        first = self.source.sections[net]["first"]
        copied = []
        block = None
        for offset, line in enumerate(lines):
            where = self.source.where(first + offset + 1)
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                index, _ = self.index(fields[1], "net", where)
                fields[1] = index
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                block = key
            elif key == "*I":
                fields[1] = self.node(fields[1], where)
            elif key == "*P":
                fields[1] = self.node(fields[1], where)
            elif block == "*CAP":
                fields[1:-1] = [self.node(token, where) for token in fields[1:-1]]
            elif block == "*RES":
                fields[1:3] = [self.node(token, where) for token in fields[1:3]]
            copied.append(" ".join(fields))
        return copied


# ==============================================================================
# Checks and figures
# ==============================================================================

def connections(lines, spef, names):
    """The pins of a section's *CONN block, by name, with direction and cell."""
    pins = set()
    for line in lines:
        fields = line.split()
        if fields[:1] not in (["*I"], ["*P"]):
            continue
        token = fields[1]
        if fields[0] == "*I":
            head, tail = token.rsplit(spef.delimiter(), 1)
            token = f"{unescaped(names.get(head, head))}/{tail}"
        else:
            token = unescaped(names.get(token, token))
        cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
        pins.add((token, fields[2], cell))
    return pins


def figures(lines, delimiter):
    """Total capacitance (pF) and the largest resistance from the driver to a
    load (ohm) of one section."""
    total = float(lines[0].split()[2])
    driver = None
    loads = []
    edges = {}
    block = None
    for line in lines[1:]:
        fields = line.split()
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            block = fields[0]
        elif fields[0] in ("*I", "*P"):
            # A cell's output drives the net, and so does an input port
            drives = fields[2] == ("O" if fields[0] == "*I" else "I")
            if drives:
                driver = fields[1]
            else:
                loads.append(fields[1])
        elif block == "*RES":
            one, two, ohms = fields[1], fields[2], float(fields[3])
            edges.setdefault(one, []).append((two, ohms))
            edges.setdefault(two, []).append((one, ohms))
    if driver is None or not loads:
        return total, None
    reached = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > reached.get(node, float("inf")):
            continue
        for other, ohms in edges.get(node, []):
            if distance + ohms < reached.get(other, float("inf")):
                reached[other] = distance + ohms
                heapq.heappush(queue, (distance + ohms, other))
    if any(load not in reached for load in loads):
        return total, None
    return total, max(reached[load] for load in loads)


def describe(total, ohms):
    resistance = "no resistive path" if ohms is None else f"{ohms / 1000:.3f} kohm"
    return f"{resistance}, {total * 1000:.1f} fF"


# ==============================================================================
# Splice
# ==============================================================================

def splice(target_path, source_path, nets, out_path):
    target = Spef(target_path)
    source = Spef(source_path)
    for key in SHARED_KEYS:
        if target.header[key] != source.header[key]:
            raise SpliceError(f"{key} differs: '{target.header[key]}' in {target_path}, "
                              f"'{source.header[key]}' in {source_path}")
    # The printed figures take the values as pF and ohm
    units = (target.header["*C_UNIT"].split(), target.header["*R_UNIT"].split())
    if units != (["1", "PF"], ["1", "OHM"]):
        raise SpliceError(f"units {target.header['*C_UNIT']} and {target.header['*R_UNIT']} are not 1 PF and 1 OHM")

    renumber = Renumber(source, target)
    replaced = {}
    report = []
    for net in nets:
        name = unescaped(net)
        for spef in (target, source):
            if name not in spef.sections:
                raise SpliceError(f"net {name} has no D_NET section in {spef.path}")
        copied = renumber.section(name)
        old = target.section_lines(name)
        old_pins = connections(old, target, target.names)
        new_pins = connections(source.section_lines(name), source, source.names)
        if old_pins != new_pins:
            only_old = sorted(old_pins - new_pins)[:3]
            only_new = sorted(new_pins - old_pins)[:3]
            raise SpliceError(f"net {name} connects other pins: {only_old} only in {target_path}, "
                              f"{only_new} only in {source_path}")
        if copied[0].split()[1] != old[0].split()[1]:
            raise SpliceError(f"net {name} is {copied[0].split()[1]} after renumbering, "
                              f"{old[0].split()[1]} in {target_path}")
        replaced[target.sections[name]["first"]] = (target.sections[name]["last"], copied)
        report.append(f"spliced {name}: {describe(*figures(old, target.delimiter()))} -> "
                      f"{describe(*figures(copied, target.delimiter()))}")

    out_path.parent.mkdir(parents=True, exist_ok=True)
    partial = out_path.with_name(out_path.name + ".partial")
    with partial.open("w", encoding="ascii") as out:
        number = 0
        while number < len(target.lines):
            if number in replaced:
                last, copied = replaced[number]
                out.write("\n".join(copied) + "\n")
                number = last + 1
                continue
            out.write(target.lines[number] + "\n")
            number += 1
    os.replace(partial, out_path)
    return report


def main():
    parser = argparse.ArgumentParser(description="Replaces the D_NET sections of named nets in one SPEF by another's.")
    parser.add_argument("target", type=Path, help="SPEF whose other nets are kept")
    parser.add_argument("source", type=Path, help="SPEF whose sections of the named nets are taken")
    parser.add_argument("--net", action="append", required=True, help="net to take from the source, repeatable")
    parser.add_argument("--out", type=Path, required=True, help="spliced SPEF")
    args = parser.parse_args()

    if args.out.resolve() in (args.target.resolve(), args.source.resolve()):
        print("SPEF SPLICE FAILED: the output would overwrite an input")
        return 1
    try:
        report = splice(args.target, args.source, args.net, args.out)
    except (SpliceError, UnicodeDecodeError, OSError) as error:
        print(f"SPEF SPLICE FAILED: {error}")
        return 1
    for line in report:
        print(line)
    print(f"SPEF SPLICE PASS: {len(report)} nets of {args.source} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
