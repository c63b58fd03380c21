#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_tree_summary.py   Clock tree tables and power groups of both levels
# ------------------------------------------------------------------------------
"""clock_tree_summary.py RESULTS_DIR [--signoff RUNS_DIR] [--baseline FILE]
                      [--figures FILE] [--label TEXT] [--command TEXT]

RESULTS_DIR holds LEVEL_CORNER.txt and the sink, stage and wire tables of
clock_tree.tcl for both levels at SS, TT and FF. Prints the trees, the
partition's tree by corner, its registers by clock path and its stages by
depth, the partition pins' arrivals against the top's registers, the top's
register groups by place and the ingress and egress modules, the non-common
clock delay between each partition and the strips beside it and the
modules, the figures that the clock targets bind, the tree's cells by role
and depth, its wire by region and its power by group, and writes the same
text to RESULTS_DIR/summary.txt.
With --signoff, RUNS_DIR/LEVEL holds each level's sign-off run, whose
insertion delays are set beside the ones measured here and whose power
table gives the power of the clock stages. The main figures are written to
--figures (RESULTS_DIR/figures.tsv), headed by --label and --command, and
set beside those of --baseline, a figures file of an earlier run. Exits 1
if a report, a table or a figure is missing or cannot be read."""

import argparse
import json
import math
import re
import statistics
import sys
from pathlib import Path

PART = "fkns_part"
TOP = "fkns"
LEVELS = (PART, TOP)
CORNERS = ("SS", "TT", "FF")
SINK_KINDS = ("flop", "gate", "sram", "partition")
STAGE_KINDS = ("buffer", "inverter", "gate")
ROLES = ("root", "trunk", "delay", "local", "gate")
POWER_CORNER = "SS"

# Words in a stage's name that give its role
NAME_ROLES = {"root": "root", "trunk": "trunk", "delay": "delay", "local": "local", "leaf": "local"}

# Register groups of the top's clk by place, the modules that serve every
# partition, and the regions of its wire
STRIPS = ("south", "north")
STRIP_GROUPS = tuple(f"{strip}{index}" for strip in STRIPS for index in range(4))
GROUPS = ("west",) + STRIP_GROUPS
MODULES = ("ingress", "egress")
REGISTER_KINDS = ("flop", "sram")

# A stage that drives one other stage over less wire than this is there for
# its delay, not to cover distance.
DELAY_WIRE_UM = 10.0

# Early and late derates of the constraints, which the common part of a
# launch and capture clock path gets back and the rest does not.
DERATE = 0.05

POWER_GROUPS = ("clock", "sequential", "combinational")


class Unreadable(Exception):
    pass


def number(text, where, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def plain(name):
    return name.replace("\\", "")


def existing(path, what):
    if not path.is_file():
        raise Unreadable(f"{path}: {what} is missing")
    if path.stat().st_size == 0:
        raise Unreadable(f"{path}: {what} is empty")
    return path


# ==============================================================================
# Clock reports
# ==============================================================================

def read_report(path, level, corner):
    existing(path, "clock tree report")
    report = {"clocks": {}}
    clock = None
    clock_name = None
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split()
        if not fields:
            continue
        if ended:
            raise Unreadable(f"{where}: text after the end")
        key, values = fields[0], fields[1:]
        if key == "end" and not values:
            ended = True
        elif key in ("level", "corner", "database", "parasitics", "constraints") and len(values) == 1:
            report[key] = values[0]
        elif key == "clock" and len(values) == 2:
            clock_name = values[0]
            clock = {"period": number(values[1], where), "cells": {}, "sinks": {}, "depth": {},
                     "arrival": {}, "levels": {}, "pins": [], "groups": {}, "modules": {}}
            report["clocks"][clock_name] = clock
        elif clock is None or not values or values[0] != clock_name:
            raise Unreadable(f"{where}: cannot read '{line}'")
        elif key == "cells" and len(values) == 4 and values[1] in STAGE_KINDS:
            clock["cells"][values[1]] = (number(values[2], where, int), number(values[3], where))
        elif key == "wire" and len(values) == 3:
            clock["wire"] = (number(values[1], where), number(values[2], where))
        elif key == "sinks" and len(values) == 3 and values[1] in SINK_KINDS:
            clock["sinks"][values[1]] = number(values[2], where, int)
        elif key == "depth" and len(values) == 4 and values[1] in SINK_KINDS:
            clock["depth"][values[1]] = (number(values[2], where, int), number(values[3], where, int))
        elif key == "arrival" and len(values) == 5 and values[1] in SINK_KINDS:
            clock["arrival"][values[1]] = tuple(number(value, where) for value in values[2:])
        elif key == "skew" and len(values) == 2:
            clock["skew"] = number(values[1], where)
        elif key in ("group", "module") and len(values) == 6 and values[1] in (GROUPS if key == "group" else MODULES):
            table = clock["groups" if key == "group" else "modules"]
            if values[1] in table:
                raise Unreadable(f"{where}: {key} {values[1]} twice")
            if values[2] == "0":
                if values[3:] != ["-"] * 3:
                    raise Unreadable(f"{where}: cannot read '{line}'")
                table[values[1]] = (0, None, None, None)
            else:
                table[values[1]] = (number(values[2], where, int),) + tuple(
                    number(value, where) for value in values[3:])
        elif key == "levels" and len(values) == 4 and values[2] in SINK_KINDS:
            clock["levels"][(number(values[1], where, int), values[2])] = number(values[3], where, int)
        elif key == "pin" and len(values) == 11 and values[2] in ("sram", "partition"):
            early, late, arrival = (number(value, where) for value in values[3:6])
            outline = tuple(number(value, where) for value in values[7:11])
            clock["pins"].append({"pin": values[1], "kind": values[2], "early": early, "late": late,
                                  "arrival": arrival, "depth": number(values[6], where, int),
                                  "outline": outline})
        else:
            raise Unreadable(f"{where}: cannot read '{line}'")
    if not ended:
        raise Unreadable(f"{path} ends early")
    for key in ("level", "corner", "database", "parasitics"):
        if key not in report:
            raise Unreadable(f"{path} has no {key}")
    if (report["level"], report["corner"]) != (level, corner):
        raise Unreadable(f"{path} holds {report['level']} at {report['corner']}, not {level} at {corner}")
    if "clk" not in report["clocks"]:
        raise Unreadable(f"{path} has no clock clk")
    for name, clock in report["clocks"].items():
        for key in ("wire", "skew"):
            if key not in clock:
                raise Unreadable(f"{path} has no {key} of {name}")
        for kind in STAGE_KINDS:
            if kind not in clock["cells"]:
                raise Unreadable(f"{path} has no count of {kind}s of {name}")
        if "flop" not in clock["arrival"]:
            raise Unreadable(f"{path} has no flop arrival of {name}")
        for kind in clock["sinks"]:
            if kind not in clock["arrival"] or kind not in clock["depth"]:
                raise Unreadable(f"{path} has no arrival or depth of the {kind} sinks of {name}")
    return report


def read_table(path, what, columns):
    existing(path, what)
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    if header != columns:
        raise Unreadable(f"{path}:1: columns are {header}, not {columns}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path}:{line_number}: {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)) | {"where": f"{path}:{line_number}"})
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


SINK_COLUMNS = ["clock", "pin", "kind", "group", "module", "depth", "buffers", "inverters", "gates",
                "x_um", "y_um", "early_ps", "late_ps", "arrival_ps", "path"]
STAGE_COLUMNS = ["clock", "instance", "cell", "kind", "depth", "x_um", "y_um",
                 "fanout", "wire_um", "load_ff", "area_um2", "arrival_ps", "power_mw"]
WIRE_COLUMNS = ["clock", "net", "driver", "region", "wire_um"]


def read_tree(results, level, corner, clock="clk"):
    sinks = []
    for row in read_table(results / f"{level}_{corner}_sinks.tsv", "sink table", SINK_COLUMNS):
        if row["clock"] != clock:
            continue
        where = row["where"]
        if row["group"] not in GROUPS + ("partition", "-"):
            raise Unreadable(f"{where}: unknown group '{row['group']}'")

        # A sink outside the groups has no module either, and one inside
        # them is in a module or in none (empty)
        if row["module"] not in (("-",) if row["group"] == "-" else MODULES + ("",)):
            raise Unreadable(f"{where}: unknown module '{row['module']}' in group '{row['group']}'")
        sinks.append({"pin": row["pin"], "kind": row["kind"], "group": row["group"], "module": row["module"],
                      "x": number(row["x_um"], where),
                      "y": number(row["y_um"], where), "arrival": number(row["arrival_ps"], where),
                      "path": row["path"].split(",") if row["path"] else []})
    stages = {}
    for row in read_table(results / f"{level}_{corner}_stages.tsv", "stage table", STAGE_COLUMNS):
        if row["clock"] != clock:
            continue
        where = row["where"]
        stages[row["instance"]] = {
            "kind": row["kind"], "cell": row["cell"], "x": number(row["x_um"], where),
            "y": number(row["y_um"], where), "fanout": number(row["fanout"], where, int),
            "wire": number(row["wire_um"], where), "load": number(row["load_ff"], where),
            "area": number(row["area_um2"], where), "arrival": number(row["arrival_ps"], where),
            "depth": number(row["depth"], where, int), "power": number(row["power_mw"], where)}
    for sink in sinks:
        for stage in sink["path"]:
            if stage not in stages:
                raise Unreadable(f"{level} at {corner}: stage {stage} above {sink['pin']} is not in the stage table")
    return sinks, stages


def read_wires(results, level, corner, clock="clk"):
    """Wire of the clock's nets by region and by the role of their driver."""
    wires = []
    for row in read_table(results / f"{level}_{corner}_wires.tsv", "wire table", WIRE_COLUMNS):
        if row["clock"] != clock:
            continue
        where = row["where"]
        wires.append({"net": row["net"], "driver": row["driver"], "region": row["region"],
                      "wire": number(row["wire_um"], where)})
    if not wires:
        raise Unreadable(f"{level} at {corner}: no wire of {clock}")
    return wires


# ==============================================================================
# Sign-off runs
# ==============================================================================

def read_figures(runs, level):
    path = existing(runs / level / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        top = report["top"]
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path}: no figures in the sign-off report")
    if top != level:
        raise Unreadable(f"{path}: the run is of {top}, not of {level}")
    return path, figures


def figure(figures, path, name):
    if name not in figures:
        raise Unreadable(f"{path}: no figure {name}")
    return number(str(figures[name]), f"{path}: {name}")


def read_instance_power(runs, level):
    """Each instance's power in mW from the sign-off run's power table."""
    path = existing(runs / level / "power" / "instances.tsv", "power table")
    power = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Unreadable(f"{path}:1: columns are {header}")
        total = header.index("total_w")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{line_number}: {len(fields)} fields, not {len(header)}")
            power[fields[0]] = number(fields[total], f"{path}:{line_number}") * 1000
    return path, power


# ==============================================================================
# Tree review
# ==============================================================================

def stage_roles(sinks, stages):
    """Role of every stage and whether its name gave it: a word of
    NAME_ROLES in the name, else root at depth 1, local where it drives sinks
    alone, delay where it drives one stage over less than DELAY_WIRE_UM, and
    trunk for the rest."""
    direct = {}
    for sink in sinks:
        if sink["path"]:
            direct[sink["path"][-1]] = direct.get(sink["path"][-1], 0) + 1
    roles = {}
    for name, stage in stages.items():
        words = set(re.split(r"[^a-z]+", plain(name).lower()))
        named = [role for word, role in NAME_ROLES.items() if word in words]
        if stage["kind"] == "gate":
            roles[name] = ("gate", False)
        elif named:
            roles[name] = (named[0], True)
        elif stage["depth"] == 1:
            roles[name] = ("root", False)
        elif direct.get(name, 0) == stage["fanout"]:
            roles[name] = ("local", False)
        elif stage["fanout"] == 1 and stage["wire"] < DELAY_WIRE_UM:
            roles[name] = ("delay", False)
        else:
            roles[name] = ("trunk", False)
    return roles


def stage_groups(sinks, stages):
    """Register groups below each stage of the top's clk."""
    below = {name: set() for name in stages}
    for sink in sinks:
        for stage in sink["path"]:
            below[stage].add(sink["group"])
    return below


def delay_stacks(sinks, stages, roles):
    """Runs of delay stages on the way to the sinks, by their first stage:
    stages, delay from the first stage's input to the next stage's, sinks."""
    stacks = {}
    for sink in sinks:
        path = sink["path"]
        index = 0
        while index < len(path):
            if roles[path[index]][0] != "delay":
                index += 1
                continue
            end = index
            while end < len(path) and roles[path[end]][0] == "delay":
                end += 1
            after = stages[path[end]]["arrival"] if end < len(path) else sink["arrival"]
            first = path[index]
            count = stacks[first][2] + 1 if first in stacks else 1
            stacks[first] = (end - index, after - stages[first]["arrival"], count)
            index = end
    return stacks


def divergence(sink, other, stages):
    """Arrival where the clock paths to two sinks part, at the input of the
    first stage on the way to sink that the other does not share."""
    shared = 0
    for mine, theirs in zip(sink["path"], other["path"]):
        if mine != theirs:
            break
        shared += 1
    if shared < len(sink["path"]):
        return stages[sink["path"][shared]]["arrival"]
    return sink["arrival"]


def pair_delay(sink, pin, stages, insertion):
    """Non-common clock delay of a register of the top and a register behind
    a partition pin that its own tree reaches after 'insertion', and where
    their paths part."""
    parted = divergence(sink, pin, stages)
    return (sink["arrival"] - parted) + (pin["arrival"] + insertion - parted), parted


def non_common(pin, sinks, stages, insertion):
    """Non-common clock delay of each strip register beside a partition and
    its partition's registers, as built and with the register branching off
    at the input of the partition pin's last stage."""
    x_min, y_min, x_max, y_max = pin["outline"]
    last = stages[pin["path"][-1]]["arrival"] if pin["path"] else pin["arrival"]
    found = {}
    for sink in sinks:
        if sink["kind"] != "flop" or not x_min <= sink["x"] <= x_max:
            continue
        side = "south" if sink["y"] < y_min else "north" if sink["y"] > y_max else None
        if side is None:
            continue
        built, parted = pair_delay(sink, pin, stages, insertion)
        tapped = (sink["arrival"] - last) + (pin["arrival"] + insertion - last)
        found.setdefault(side, []).append((built, tapped, parted))
    return found


# ==============================================================================
# Output
# ==============================================================================

class Text:
    def __init__(self):
        self.lines = []

    def __call__(self, line=""):
        self.lines.append(line)
        print(line)

    def table(self, head, rows):
        widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
        for index, row in enumerate([head] + rows):
            self("  " + "  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                                  for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
            if index == 0:
                self("  " + "  ".join("-" * width for width in widths))


def trees_table(text, reports, signoff_means, figures):
    text("Clock trees")
    text()
    head = ["level", "corner", "clock", "flops", "gates", "srams", "parts", "depth", "flop depth", "buffers",
            "area um2", "wire um", "min ps", "mean ps", "max ps", "skew ps"]
    if signoff_means:
        head += ["sign-off ps", "diff ps"]
    head += figures.columns("mean") + figures.columns("skew")
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            for name, clock in reports[level][corner]["clocks"].items():
                depths = clock["depth"].values()
                flop = clock["arrival"]["flop"]
                row = [level, corner, name] + [clock["sinks"].get(kind, 0) for kind in SINK_KINDS] + [
                    f"{min(low for low, _ in depths)}-{max(high for _, high in depths)}",
                    "-".join(str(depth) for depth in clock["depth"]["flop"]),
                    clock["cells"]["buffer"][0] + clock["cells"]["inverter"][0],
                    f"{sum(area for _, area in clock['cells'].values()):.1f}",
                    f"{clock['wire'][0]:.0f}",
                    f"{flop[0]:.1f}", f"{flop[1]:.1f}", f"{flop[2]:.1f}", f"{clock['skew']:.1f}"]
                if signoff_means:
                    reference = signoff_means[(level, name, corner)]
                    row += [f"{reference:.1f}", f"{flop[1] - reference:+.1f}"]
                key = f"{level}.{name}.{corner}"
                figures.add(f"{key}.depth", clock["depth"]["flop"][1], "d")
                figures.add(f"{key}.buffers", clock["cells"]["buffer"][0] + clock["cells"]["inverter"][0], "d")
                figures.add(f"{key}.min_ps", flop[0], ".1f")
                figures.add(f"{key}.max_ps", flop[2], ".1f")
                row += figures.against(f"{key}.mean_ps", flop[1], ".1f")
                row += figures.against(f"{key}.skew_ps", clock["skew"], ".1f")
                rows.append(row)
    text.table(head, rows)
    text()
    text("Depth counts buffers, inverters and clock gates from the clock port to every")
    text("sink (flops, clock gates, SRAMs and partition pins). Insertion delays are the")
    text("mean of the early and late rising arrival at the flops' clock pins; skew is")
    text("the spread of the same figure over the flops.")


def depth_table(text, reports):
    text()
    text("Depth of the top's clk sinks at SS (stages from the clock port)")
    text()
    clock = reports[TOP]["SS"]["clocks"]["clk"]
    depths = sorted({depth for depth, _ in clock["levels"]})
    rows = [[depth] + [clock["levels"].get((depth, kind), "") for kind in SINK_KINDS] for depth in depths]
    text.table(["depth"] + list(SINK_KINDS), rows)


def partition_tables(text, reports, part_trees, part_wires, power, figures):
    """The partition's tree by corner, its registers by clock path and its
    stages by depth, all from the tree's structure and never from its
    cells' names."""
    text()
    text("Partition clock tree at each corner")
    text()
    head = ["corner", "flops", "flop depth", "buffers", "gates", "min ps", "mean ps", "max ps", "skew ps"]
    head += figures.columns("depth") + figures.columns("buffers") + figures.columns("mean") + figures.columns("skew")
    rows = []
    for corner in CORNERS:
        clock = reports[PART][corner]["clocks"]["clk"]
        low, mean, high = clock["arrival"]["flop"]
        key = f"{PART}.clk.{corner}"
        figures.add(f"{key}.gates", clock["cells"]["gate"][0], "d")
        rows.append([corner, clock["sinks"]["flop"], "-".join(str(depth) for depth in clock["depth"]["flop"]),
                     clock["cells"]["buffer"][0] + clock["cells"]["inverter"][0], clock["cells"]["gate"][0],
                     f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{clock['skew']:.1f}"] +
                    figures.beside(f"{key}.depth", "d") + figures.beside(f"{key}.buffers", "d") +
                    figures.beside(f"{key}.mean_ps", ".1f") + figures.beside(f"{key}.skew_ps", ".1f"))
    text.table(head, rows)
    text()
    text("Depth is that of the flops, in stages from the clk pin; buffers count")
    text("buffers and inverters, gates the clock gates of the tree. The insertion")
    text("delay and skew are those of the trees table.")

    text()
    text("Partition registers by clock path: through no clock gate, through one or")
    text("more, and the SRAMs' clock pins")
    text()
    rows = []
    for corner in CORNERS:
        sinks, stages = part_trees[corner]
        classes = {"ungated": [], "gated": [], "sram": []}
        for sink in sinks:
            if sink["kind"] == "sram":
                classes["sram"].append(sink)
            elif sink["kind"] == "flop":
                gated = any(stages[stage]["kind"] == "gate" for stage in sink["path"])
                classes["gated" if gated else "ungated"].append(sink)
        if len(classes["ungated"]) + len(classes["gated"]) != reports[PART][corner]["clocks"]["clk"]["sinks"]["flop"]:
            raise Unreadable(f"{PART} at {corner}: the sink table and the report count different flops")
        for name, members in classes.items():
            if not members:
                rows.append([corner, name, 0, "-", "-", "-", "-", "-"] + ["-", "-"][:len(figures.columns())])
                continue
            arrivals = [sink["arrival"] for sink in members]
            depths = [len(sink["path"]) for sink in members]
            key = f"{PART}.clk.{corner}.{name}"
            figures.add(f"{key}.count", len(members), "d")
            rows.append([corner, name, len(members), f"{min(depths)}-{max(depths)}", f"{min(arrivals):.1f}",
                         f"{statistics.mean(arrivals):.1f}", f"{max(arrivals):.1f}",
                         f"{max(arrivals) - min(arrivals):.1f}"] +
                        figures.against(f"{key}.mean_ps", statistics.mean(arrivals), ".1f"))
    text.table(["corner", "registers", "count", "depth", "min ps", "mean ps", "max ps", "spread ps"] +
               figures.columns(), rows)
    text()
    text("A flop is gated when a clock gate stands anywhere on its path from the pin.")

    text()
    text(f"Partition clock stages by depth at {POWER_CORNER}, power from {power['source']}")
    text()
    sinks, stages = part_trees[POWER_CORNER]
    rows = []
    port_wire = sum(wire["wire"] for wire in part_wires if wire["driver"] not in stages)
    rows.append(["0 (pin)", "", "", "", "", f"{port_wire:.0f}", "", "", ""])
    for depth in sorted({stage["depth"] for stage in stages.values()}):
        names = [name for name, stage in stages.items() if stage["depth"] == depth]
        kinds = [stages[name]["kind"] for name in names]
        fanouts = [stages[name]["fanout"] for name in names]
        arrivals = [stages[name]["arrival"] for name in names]
        rows.append([depth, sum(kind in ("buffer", "inverter") for kind in kinds), kinds.count("gate"),
                     f"{statistics.mean(fanouts):.1f}", max(fanouts),
                     f"{sum(stages[name]['wire'] for name in names):.0f}",
                     f"{min(arrivals):.1f}", f"{max(arrivals):.1f}",
                     f"{sum(stage_power(power, PART, name) for name in names):.3f}"])
    text.table(["depth", "buffers", "gates", "mean fanout", "max fanout", "wire um", "min in ps", "max in ps",
                "power mW"], rows)
    text()
    text("Each row holds the stages at that depth from the pin, the wire of the nets")
    text("that they drive and the arrival at their clock inputs. Row 0 is the net")
    text("of the clk pin.")


def pins_table(text, reports):
    text()
    text("Partition pins at the top against the top's registers")
    text()
    rows = []
    for corner in CORNERS:
        top = reports[TOP][corner]["clocks"]["clk"]
        registers = top["arrival"]["flop"][1]
        insertion = reports[PART][corner]["clocks"]["clk"]["arrival"]["flop"][1]
        pins = [pin for pin in top["pins"] if pin["kind"] == "partition"]
        if not pins:
            raise Unreadable(f"{TOP} at {corner}: no partition pin on clk")
        for pin in pins:
            lead = registers - pin["arrival"]
            rows.append([corner, pin["pin"], pin["depth"], f"{pin['arrival']:.1f}", f"{registers:.1f}",
                         f"{lead:.1f}", f"{insertion:.1f}", f"{pin['arrival'] + insertion - registers:+.1f}"])
    text.table(["corner", "pin", "depth", "pin ps", "top regs ps", "pin lead ps", "part ins ps",
                "part regs late ps"], rows)
    text()
    text("The pin leads the top's registers by 'pin lead'; the partition's registers")
    text("then follow the top's by the last column, with the partition's own mean")
    text("insertion delay at the same corner.")


def roles_tables(text, trees, power, figures):
    text()
    text(f"Clock stages by role at {POWER_CORNER}, power from {power['source']}")
    text()
    head = ["level", "role", "cells", "by name", "area um2", "wire um", "load fF", "power mW"] + figures.columns()
    rows = []
    for level in LEVELS:
        sinks, stages = trees[level]
        roles = stage_roles(sinks, stages)
        for role in ROLES:
            names = [name for name, (kind, _) in roles.items() if kind == role]
            mw = sum(stage_power(power, level, name) for name in names)
            figures.add(f"{level}.clk.role.{role}.cells", len(names), "d")
            rows.append([level, role, len(names), sum(1 for name in names if roles[name][1]),
                         f"{sum(stages[name]['area'] for name in names):.1f}",
                         f"{sum(stages[name]['wire'] for name in names):.0f}",
                         f"{sum(stages[name]['load'] for name in names):.0f}",
                         f"{mw:.3f}"] + figures.against(f"{level}.clk.role.{role}.power_mw", mw, ".3f"))
    text.table(head, rows)
    text()
    text("A stage takes its role from a word of its name (root, trunk, delay, local")
    text("or leaf) where it has one. Otherwise the stage at depth 1 is the root, one")
    text("that drives sinks alone is local, one that drives a single stage over less")
    text(f"than {DELAY_WIRE_UM:.0f} um of wire is a delay stage, and the rest are trunk.")

    text()
    text(f"Clock stages of the top's clk by depth at {POWER_CORNER}")
    text()
    sinks, stages = trees[TOP]
    roles = stage_roles(sinks, stages)
    rows = []
    for depth in sorted({stage["depth"] for stage in stages.values()}):
        names = [name for name, stage in stages.items() if stage["depth"] == depth]
        counts = [sum(1 for name in names if roles[name][0] == role) for role in ROLES]
        rows.append([depth, len(names)] + [count or "" for count in counts] +
                    [f"{sum(stage_power(power, TOP, name) for name in names):.3f}"])
    text.table(["depth", "cells"] + list(ROLES) + ["power mW"], rows)


def wire_table(text, trees, wires, figures):
    sinks, stages = trees[TOP]
    roles = stage_roles(sinks, stages)
    text()
    text(f"Wire of the top's clk nets by region and by the role of their driver (um)")
    text()
    columns = ("root", "trunk", "delay", "local", "gate")
    regions = {}
    for wire in wires:
        role = roles[wire["driver"]][0] if wire["driver"] in stages else "root"
        by_role = regions.setdefault(wire["region"], dict.fromkeys(columns, 0.0))
        by_role[role] += wire["wire"]
    order = ["south", "north", "west", "east", "channel01", "channel12", "channel23", "over"]
    unknown = set(regions) - set(order)
    if unknown:
        raise Unreadable(f"{TOP}: wire in unknown regions {sorted(unknown)}")
    rows = []
    for region in order:
        by_role = regions.get(region, dict.fromkeys(columns, 0.0))
        total = sum(by_role.values())
        trunk = by_role["root"] + by_role["trunk"] + by_role["delay"]
        figures.add(f"{TOP}.clk.wire.{region}.trunk_um", trunk, ".0f")
        rows.append([region] + [f"{by_role[role]:.0f}" for role in columns] + [f"{total:.0f}"] +
                    figures.against(f"{TOP}.clk.wire.{region}.total_um", total, ".0f"))
    totals = [sum(regions[region][role] for region in regions) for role in columns]
    rows.append(["all"] + [f"{value:.0f}" for value in totals] + [f"{sum(totals):.0f}"] +
                figures.against(f"{TOP}.clk.wire.all.total_um", sum(totals), ".0f"))
    text.table(["region"] + list(columns) + ["total"] + figures.columns(), rows)
    text()
    text("The strips run the die's width below and above the partitions; the west")
    text("and east columns and the channels lie between them. A net's wire is cut")
    text("at the region edges and goes to the role of the stage that drives it")
    text("(root for the net of the clock port).")


def delay_table(text, trees):
    sinks, stages = trees[TOP]
    roles = stage_roles(sinks, stages)
    text()
    text(f"Runs of delay stages in the top's clk tree at {POWER_CORNER}, west to east")
    text()
    rows = []
    stacks = delay_stacks(sinks, stages, roles)
    for first, (length, delay, count) in sorted(stacks.items(), key=lambda item: stages[item[0]]["x"]):
        stage = stages[first]
        rows.append([first, f"{stage['x']:.0f}", f"{stage['y']:.0f}", length, f"{delay:.0f}", count])
    if rows:
        text.table(["first stage", "x um", "y um", "stages", "delay ps", "sinks"], rows)
    else:
        text("  none")


def stage_power(power, level, name):
    table = power["levels"][level]
    if table is None:
        return power["timer"][level][name]
    path, by_instance = table
    if plain(name) not in by_instance:
        raise Unreadable(f"{path}: no power of the clock stage {name}")
    return by_instance[plain(name)]


def group_power_table(text, trees, pclk, power, signoff, figures):
    sinks, stages = trees[TOP]
    below = stage_groups(sinks, stages)
    text()
    text(f"Power of the top's clock stages by the register group they serve, at {POWER_CORNER},")
    text(f"from {power['source']} (mW)")
    text()
    rows = []
    total = 0.0
    for group in GROUPS + ("partition", "shared"):
        if group == "shared":
            names = [name for name, groups in below.items() if len(groups) > 1]
        else:
            names = [name for name, groups in below.items() if groups == {group}]
        mw = sum(stage_power(power, TOP, name) for name in names)
        total += mw
        label = "partition pins" if group == "partition" else group
        rows.append([label, len(names), f"{mw:.3f}"] + figures.against(f"{TOP}.clk.power.{group}_mw", mw, ".3f"))
    loads = [name for name, groups in below.items() if not groups]
    mw = sum(stage_power(power, TOP, name) for name in loads)
    total += mw
    rows.append(["loads alone", len(loads), f"{mw:.3f}"] + figures.against(f"{TOP}.clk.power.loads_mw", mw, ".3f"))
    pclk_power = sum(stage_power(power, TOP, name) for name in pclk)
    rows.append(["pclk", len(pclk), f"{pclk_power:.3f}"] + figures.against(f"{TOP}.pclk.power_mw", pclk_power, ".3f"))
    rows.append(["all", len(stages) + len(pclk), f"{total + pclk_power:.3f}"] +
                figures.against(f"{TOP}.clock.power_mw", total + pclk_power, ".3f"))
    text.table(["group", "stages", "power mW"] + figures.columns(), rows)
    text()
    text("A stage goes to a group when every sink below it is in that group, to")
    text("'shared' when its sinks are in several, and to 'loads alone' when it")
    text("drives no sink (a cell kept as a load for balance).")
    if signoff:
        path, figures_of_run = signoff[TOP]
        reference = figure(figures_of_run, path, "clock_power_mw")
        text(f"Sign-off's clock group of {TOP} is {reference:.3f} mW.")
        if abs(reference - total - pclk_power) > 0.005:
            raise Unreadable(f"{path}: clock_power_mw {reference:.3f} differs from the clock stages' "
                             f"{total + pclk_power:.3f} mW")


def registers_of(sinks, name):
    """The flops and SRAMs of a place group or a module."""
    key = "module" if name in MODULES else "group"
    return [sink for sink in sinks if sink[key] == name and sink["kind"] in REGISTER_KINDS]


def groups_table(text, reports, tops, figures):
    text()
    text("Register groups of the top's clk by place, and the ingress and egress by")
    text("module (flops and SRAMs), with the delay of each partition's registers after")
    text("the strip registers beside it")
    text()
    rows = []
    after = {}
    for corner in CORNERS:
        clock = reports[TOP][corner]["clocks"]["clk"]
        insertion = reports[PART][corner]["clocks"]["clk"]["arrival"]["flop"][1]
        pins = {pin["pin"].split("/")[0][-1]: pin for pin in tops[corner][2]}
        for table, names in (("groups", GROUPS), ("modules", MODULES)):
            missing = set(names) - set(clock[table])
            if missing:
                raise Unreadable(f"{TOP} at {corner}: the report has no line of the {table} {sorted(missing)}")
        for name in GROUPS + MODULES:
            count, low, mean, high = clock["modules" if name in MODULES else "groups"][name]
            listed = len(registers_of(tops[corner][0], name))
            if listed != count:
                raise Unreadable(f"{TOP} at {corner}: {name} has {count} registers in the report and "
                                 f"{listed} in the sink table")
            figures.add(f"{TOP}.clk.{name}.{corner}.registers", count, "d")
            if not count:
                rows.append([corner, name, 0, "-", "-", "-", "-", ""] + ["-", "-"][:len(figures.columns())])
                continue
            late = ""
            if name in STRIP_GROUPS:
                if name[-1] not in pins:
                    raise Unreadable(f"{TOP} at {corner}: no pin of partition {name[-1]}")
                value = pins[name[-1]]["arrival"] + insertion - mean
                figures.add(f"{TOP}.clk.{name}.{corner}.part_after_ps", value, ".1f")
                after[(corner, name)] = value
                late = f"{value:+.1f}"
            rows.append([corner, name, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}", late] +
                        figures.against(f"{TOP}.clk.{name}.{corner}.mean_ps", mean, ".1f"))
    text.table(["corner", "group", "registers", "min ps", "mean ps", "max ps", "spread ps", "part after ps"] +
               figures.columns(), rows)
    text()
    text("The west column is taken by place, west of the first partition by more than")
    text("4 um, and every other register by the strip of the partition nearest in x.")
    text("The ingress and egress rows hold their modules' registers, which are also")
    text("counted in the groups where they are placed. 'part after' is the mean")
    text("arrival of the partition's registers, taken as the pin's arrival plus the")
    text("partition's own mean insertion delay at the same corner, less the group's")
    text("mean; a positive figure means that the partition's registers are clocked")
    text("after the strip's.")
    return after


def group_delay_table(text, reports, tops, figures):
    text()
    text("Non-common clock delay between each partition's registers and the strip")
    text("registers beside it, and the ingress and egress registers, worst pair, with")
    text(f"the {DERATE:.0%} derates' pessimism on it")
    text()
    rows = []
    worst_pairs = {}
    for corner in CORNERS:
        sinks, stages, pins = tops[corner]
        insertion = reports[PART][corner]["clocks"]["clk"]["arrival"]["flop"][2]
        for pin in sorted(pins, key=lambda pin: pin["pin"]):
            part = pin["pin"].split("/")[0]
            index = part[-1]
            for name in (f"south{index}", f"north{index}") + MODULES:
                members = registers_of(sinks, name)
                if not members:
                    continue
                pairs = [pair_delay(sink, pin, stages, insertion) for sink in members]
                worst, parted = max(pairs)
                worst_pairs[(corner, part, name)] = worst
                key = f"{TOP}.clk.{part}.{name}.{corner}.non_common_ps"
                rows.append([corner, pin["pin"], name, len(members), f"{parted:.0f}", f"{worst:.0f}",
                             f"{DERATE * worst:.1f}", f"{statistics.mean(pair[0] for pair in pairs):.0f}"] +
                            figures.against(key, worst, ".0f"))
    text.table(["corner", "pin", "group", "registers", "parted ps", "worst ps", "pessimism ps", "mean ps"] +
               figures.columns(), rows)
    text()
    text("For a register of the group and one of the partition the figure is the delay")
    text("from where their clock paths part to each of them, summed. The top's side")
    text("ends at the register's arrival. The partition's side is the pin's arrival")
    text("plus the partition's latest register in its own report at the same corner")
    text("(mean of early and late, as every arrival here), so the worst pair is the")
    text("group's worst register against that one. 'parted' is the arrival at the")
    text("input of the first stage on the register's path that the pin's path does")
    text("not share, as in the strip table below.")
    return worst_pairs


def targets_table(text, tops, after, worst_pairs):
    text()
    text("Figures of the clock targets: worst non-common clock delay of each partition")
    text("to the strip registers beside it and to the ingress and egress, and the")
    text("range of the partition registers' delay after the strip registers")
    text()
    rows = []
    for corner in CORNERS:
        for pin in sorted(tops[corner][2], key=lambda pin: pin["pin"]):
            part = pin["pin"].split("/")[0]
            index = part[-1]
            row = [corner, part]
            for name in (f"south{index}", f"north{index}") + MODULES:
                value = worst_pairs.get((corner, part, name))
                row.append("-" if value is None else f"{value:.0f}")
            values = [after[(corner, f"{strip}{index}")] for strip in STRIPS if (corner, f"{strip}{index}") in after]
            row.append(f"{min(values):+.1f} to {max(values):+.1f}" if values else "-")
            rows.append(row)
    text.table(["corner", "partition", "south ps", "north ps", "ingress ps", "egress ps", "part after ps"], rows)
    text()
    for corner in CORNERS:
        strips = {key: value for key, value in worst_pairs.items() if key[0] == corner and key[2] in STRIP_GROUPS}
        if not strips:
            raise Unreadable(f"{TOP} at {corner}: no strip register beside any partition")
        worst = max(strips, key=strips.get)
        line = f"{corner}: strips worst {strips[worst]:.0f} ps ({worst[1]} to {worst[2]})"
        for module in MODULES:
            found = {key: value for key, value in worst_pairs.items() if key[0] == corner and key[2] == module}
            if not found:
                raise Unreadable(f"{TOP} at {corner}: no {module} register")
            worst = max(found, key=found.get)
            line += f", {module} worst {found[worst]:.0f} ps ({worst[1]})"
        values = [value for key, value in after.items() if key[0] == corner]
        line += f", partitions after strips {min(values):+.1f} to {max(values):+.1f} ps"
        text(line)
    text()
    text("The non-common figures are the worst pairs of the table above. The delay")
    text("after the strips is that of the groups table, over every strip group")
    text("(south0 to south3 and north0 to north3) that holds a register, each against")
    text("the partition it lies beside; a group without registers gives no figure.")


def non_common_table(text, reports, tops):
    text()
    text("Non-common clock delay of the flops of the top within each partition's x span,")
    text(f"south and north, and the partition's registers, mean over the flops, with the")
    text(f"{DERATE:.0%} derates' pessimism on it")
    text()
    rows = []
    for corner in CORNERS:
        sinks, stages, pins = tops[corner]
        insertion = reports[PART][corner]["clocks"]["clk"]["arrival"]["flop"][1]
        for pin in pins:
            for side, pairs in sorted(non_common(pin, sinks, stages, insertion).items(), reverse=True):
                built = statistics.mean(pair[0] for pair in pairs)
                tapped = statistics.mean(pair[1] for pair in pairs)
                parted = statistics.mean(pair[2] for pair in pairs)
                rows.append([corner, pin["pin"], side, len(pairs), f"{parted:.0f}", f"{built:.0f}",
                             f"{DERATE * built:.1f}", f"{tapped:.0f}", f"{DERATE * tapped:.1f}"])
    text.table(["corner", "pin", "strip", "flops", "parted ps", "non-common ps", "pessimism ps",
                "tapped ps", "pessimism ps"], rows)
    text()
    text("This is the figure of the earlier records, with the partition's mean")
    text("insertion delay. 'parted' is where the register's clock path leaves the")
    text("pin's; 'tapped' is the same figure had the register branched off at the")
    text("pin's last stage.")

POWER_FIGURES = ["power_mw", "macro_power_mw"] + [f"{group}_power_mw" for group in POWER_GROUPS]


def power_tables(text, power_figures, partitions):
    part = power_figures[PART]
    top = power_figures[TOP]
    text()
    text(f"Power by group from the sign-off runs (mW; the top counts {partitions} copies of")
    text("the partition with the power of the partition's own run)")
    text()
    top_srams = top["macro_power_mw"] - partitions * part["power_mw"]
    part_logic = part["power_mw"] - part["macro_power_mw"]
    top_logic = top["power_mw"] - top["macro_power_mw"]
    rows = []
    for label, figures, logic, srams in ((PART, part, part_logic, part["macro_power_mw"]),
                                         (f"{TOP} own", top, top_logic, top_srams)):
        groups = [figures[f"{group}_power_mw"] for group in POWER_GROUPS]
        rows.append([label, f"{logic:.2f}"] + [f"{value:.2f}" for value in groups] +
                    [f"{sum(groups):.2f}", f"{srams:.2f}"])
    groups = [partitions * part[f"{group}_power_mw"] + top[f"{group}_power_mw"] for group in POWER_GROUPS]
    rows.append(["block", f"{partitions * part_logic + top_logic:.2f}"] +
                [f"{value:.2f}" for value in groups] +
                [f"{sum(groups):.2f}", f"{partitions * part['macro_power_mw'] + top_srams:.2f}"])
    text.table(["level", "logic"] + list(POWER_GROUPS) + ["sum of groups", "SRAMs"], rows)
    text()
    text(f"{TOP} power_mw {top['power_mw']:.2f} = {partitions} x {part['power_mw']:.2f} (partitions)"
         f" + {top_srams:.2f} (own SRAMs) + {top_logic:.2f} (own logic)")
    text(f"{PART} power_mw {part['power_mw']:.2f} = {part['macro_power_mw']:.2f} (SRAMs)"
         f" + {part_logic:.2f} (logic)")
    text("Logic is power_mw less macro_power_mw. The top's macro figure holds the")
    text("partitions whole, so the block's total is the top's power_mw.")


def signoff_arrivals(signoff, reports):
    """Sign-off's mean register arrival in ps of every clock of the reports,
    which must be every clock that sign-off gives one for."""
    means = {}
    for level in LEVELS:
        path, figures = signoff[level]
        for corner in CORNERS:
            clocks = set(reports[level][corner]["clocks"])
            prefix, suffix = "clock_arrival_", f"_func_{corner}_ns"
            named = {key[len(prefix):-len(suffix)] for key in figures
                     if key.startswith(prefix) and key.endswith(suffix)}
            if named - clocks:
                raise Unreadable(f"{path}: sign-off has clocks {sorted(named - clocks)} that {level} at {corner} lacks")
            for name in clocks:
                means[(level, name, corner)] = figure(figures, path, f"{prefix}{name}{suffix}") * 1000
    return means


# ==============================================================================
# Figures against a baseline
# ==============================================================================

class Figures:
    """The main figures of this run, each set beside the baseline's."""

    def __init__(self, baseline):
        self.values = {}
        self.baseline = baseline

    def columns(self, name=""):
        if self.baseline is None:
            return []
        return [f"base {name}".strip(), "diff"]

    def add(self, key, value, style):
        if key in self.values:
            raise Unreadable(f"figure {key} is made twice")
        self.values[key] = shown(value, style)

    def against(self, key, value, style):
        self.add(key, value, style)
        return self.beside(key, style)

    def beside(self, key, style):
        """The baseline's value of a figure made earlier, and the change."""
        if self.baseline is None:
            return []
        if key not in self.baseline["values"]:
            return ["-", "-"]
        base = self.baseline["values"][key]
        return [shown(base, style), shown(float(self.values[key]) - base, "+" + style)]


def shown(value, style):
    if style.endswith("d"):
        return format(int(round(value)), style)
    return format(value, style)


def read_baseline(path):
    existing(path, "baseline")
    label = None
    values = {}
    header = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if line.startswith("# Clock tree figures of "):
            label = line[len("# Clock tree figures of "):]
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if not header:
            if fields != ["figure", "value"]:
                raise Unreadable(f"{where}: columns are {fields}, not ['figure', 'value']")
            header = True
            continue
        if len(fields) != 2:
            raise Unreadable(f"{where}: {len(fields)} fields, not 2")
        if fields[0] in values:
            raise Unreadable(f"{where}: {fields[0]} twice")
        values[fields[0]] = number(fields[1], where)
    if label is None or not values:
        raise Unreadable(f"{path}: no label or no figures")
    return {"label": label, "values": values}


def write_figures(path, label, command, figures):
    lines = [f"# Clock tree figures of {label}",
             "# Generated by scripts/clock_tree_summary.py from the clock tree reports; not edited by hand"]
    if command:
        lines.append(f"# Command: {command}")
    lines.append("figure\tvalue")
    lines += [f"{key}\t{value}" for key, value in figures.values.items()]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("results", type=Path)
    parser.add_argument("--signoff", type=Path)
    parser.add_argument("--baseline", type=Path)
    parser.add_argument("--figures", type=Path)
    parser.add_argument("--label")
    parser.add_argument("--command", help="the command that made the reports, for the figures file's header")
    options = parser.parse_args()

    text = Text()
    try:
        signoff = {}
        power_figures = {}
        instance_power = {}
        if options.signoff:
            for level in LEVELS:
                path, figures_of_run = read_figures(options.signoff, level)
                signoff[level] = (path, figures_of_run)
                power_figures[level] = {name: figure(figures_of_run, path, name) for name in POWER_FIGURES}
                instance_power[level] = read_instance_power(options.signoff, level)
        baseline = read_baseline(options.baseline) if options.baseline else None
        figures = Figures(baseline)

        reports = {level: {corner: read_report(options.results / f"{level}_{corner}.txt", level, corner)
                           for corner in CORNERS} for level in LEVELS}
        signoff_means = signoff_arrivals(signoff, reports) if signoff else {}

        tops = {}
        for corner in CORNERS:
            sinks, stages = read_tree(options.results, TOP, corner)
            pins = []
            for pin in reports[TOP][corner]["clocks"]["clk"]["pins"]:
                if pin["kind"] != "partition":
                    continue
                match = [sink for sink in sinks if sink["pin"] == pin["pin"]]
                if len(match) != 1:
                    raise Unreadable(f"{TOP} at {corner}: {pin['pin']} is not once in the sink table")
                pins.append(pin | {"path": match[0]["path"]})
            if not pins:
                raise Unreadable(f"{TOP} at {corner}: no partition pin on clk")

            # The strip groups are numbered west to east, and the pins are
            # matched to them by the last digit of the partition's name
            order = [pin["pin"].split("/")[0][-1] for pin in sorted(pins, key=lambda pin: pin["outline"][0])]
            if order != [str(index) for index in range(len(pins))]:
                raise Unreadable(f"{TOP} at {corner}: partitions west to east are numbered {order}")
            tops[corner] = (sinks, stages, pins)
        part_trees = {corner: read_tree(options.results, PART, corner) for corner in CORNERS}
        part_wires = read_wires(options.results, PART, POWER_CORNER)
        trees = {PART: part_trees[POWER_CORNER], TOP: tops[POWER_CORNER][:2]}
        pclk = read_tree(options.results, TOP, POWER_CORNER, clock="pclk")[1]
        wires = read_wires(options.results, TOP, POWER_CORNER)

        timer = {level: {name: stage["power"] for name, stage in trees[level][1].items()} for level in LEVELS}
        timer[TOP] |= {name: stage["power"] for name, stage in pclk.items()}
        if instance_power:
            source = "sign-off's power table (power/instances.tsv of each level's run)"
        else:
            source = f"the timer at {POWER_CORNER} in this report's sessions"
        power = {"source": source, "timer": timer,
                 "levels": {level: instance_power.get(level) for level in LEVELS}}

        if baseline:
            text(f"base: {baseline['label']}")
            text()
        trees_table(text, reports, signoff_means, figures)
        partition_tables(text, reports, part_trees, part_wires, power, figures)
        depth_table(text, reports)
        pins_table(text, reports)
        after = groups_table(text, reports, tops, figures)
        worst_pairs = group_delay_table(text, reports, tops, figures)
        targets_table(text, tops, after, worst_pairs)
        non_common_table(text, reports, tops)
        roles_tables(text, trees, power, figures)
        wire_table(text, trees, wires, figures)
        delay_table(text, trees)
        group_power_table(text, trees, pclk, power, signoff, figures)
        if options.signoff:
            power_tables(text, power_figures, len(tops[POWER_CORNER][2]))
    except Unreadable as fault:
        print(f"CLOCK TREE SUMMARY FAILED: {fault}")
        return 1

    (options.results / "summary.txt").write_text("\n".join(text.lines) + "\n")
    write_figures(options.figures or options.results / "figures.tsv", options.label or str(options.results),
                  options.command, figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
