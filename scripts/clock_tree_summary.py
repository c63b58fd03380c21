#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_tree_summary.py   Clock tree tables and power groups of both levels
# ------------------------------------------------------------------------------
"""clock_tree_summary.py RESULTS_DIR [--signoff RUNS_DIR]

RESULTS_DIR holds LEVEL_CORNER.txt, LEVEL_CORNER_sinks.tsv and
LEVEL_CORNER_stages.tsv of clock_tree.tcl for both levels at SS, TT and FF.
Prints the trees, the partition pins' arrivals against the top's registers,
the tree's cells by role and the non-common clock delay of the partition
ports' strip registers, and writes the same text to RESULTS_DIR/summary.txt.
With --signoff, RUNS_DIR/LEVEL holds each level's sign-off run, whose
insertion delays are set beside the ones measured here and whose power is
split into groups for each level and for the block. Exits 1 if a report or
a figure is missing or cannot be read."""

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

PART = "fkns_part"
TOP = "fkns"
LEVELS = (PART, TOP)
CORNERS = ("SS", "TT", "FF")
SINK_KINDS = ("flop", "gate", "sram", "partition")
STAGE_KINDS = ("buffer", "inverter", "gate")
ROLES = ("trunk", "delay", "leaf", "gate")
POWER_CORNER = "SS"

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
                     "arrival": {}, "levels": {}, "pins": []}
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


SINK_COLUMNS = ["clock", "pin", "kind", "depth", "buffers", "inverters", "gates",
                "x_um", "y_um", "early_ps", "late_ps", "arrival_ps", "path"]
STAGE_COLUMNS = ["clock", "instance", "cell", "kind", "depth", "x_um", "y_um",
                 "fanout", "wire_um", "load_ff", "area_um2", "arrival_ps"]


def read_tree(results, level, corner, clock="clk"):
    sinks = []
    for row in read_table(results / f"{level}_{corner}_sinks.tsv", "sink table", SINK_COLUMNS):
        if row["clock"] != clock:
            continue
        where = row["where"]
        sinks.append({"pin": row["pin"], "kind": row["kind"], "x": number(row["x_um"], where),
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
            "area": number(row["area_um2"], where), "arrival": number(row["arrival_ps"], where)}
    for sink in sinks:
        for stage in sink["path"]:
            if stage not in stages:
                raise Unreadable(f"{level} at {corner}: stage {stage} above {sink['pin']} is not in the stage table")
    return sinks, stages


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
    direct = {}
    for sink in sinks:
        if sink["path"]:
            direct[sink["path"][-1]] = direct.get(sink["path"][-1], 0) + 1
    roles = {}
    for name, stage in stages.items():
        if stage["kind"] == "gate":
            roles[name] = "gate"
        elif direct.get(name, 0) == stage["fanout"]:
            roles[name] = "leaf"
        elif stage["fanout"] == 1 and stage["wire"] < DELAY_WIRE_UM:
            roles[name] = "delay"
        else:
            roles[name] = "trunk"
    return roles


def delay_stacks(sinks, stages, roles):
    """Runs of delay stages on the way to the sinks, by their first stage:
    stages, delay from the first stage's input to the next stage's, sinks."""
    stacks = {}
    for sink in sinks:
        path = sink["path"]
        index = 0
        while index < len(path):
            if roles[path[index]] != "delay":
                index += 1
                continue
            end = index
            while end < len(path) and roles[path[end]] == "delay":
                end += 1
            after = stages[path[end]]["arrival"] if end < len(path) else sink["arrival"]
            first = path[index]
            count = stacks[first][2] + 1 if first in stacks else 1
            stacks[first] = (end - index, after - stages[first]["arrival"], count)
            index = end
    return stacks


def region(x, y, outlines):
    """Where a cell of the top stands against the partitions' outlines."""
    if y < min(box[1] for box in outlines):
        return "south"
    if y > max(box[3] for box in outlines):
        return "north"
    if x < min(box[0] for box in outlines):
        return "west"
    if x > max(box[2] for box in outlines):
        return "east"
    return "between"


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
        parted = divergence(sink, pin, stages)
        built = (sink["arrival"] - parted) + (pin["arrival"] + insertion - parted)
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


def trees_table(text, reports, signoff_means):
    text("Clock trees")
    text()
    head = ["level", "corner", "clock", "flops", "gates", "srams", "parts", "depth", "flop depth", "buffers",
            "area um2", "wire um", "min ps", "mean ps", "max ps", "skew ps"]
    if signoff_means:
        head += ["sign-off ps", "diff ps"]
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


def roles_table(text, trees, outlines, power):
    text()
    text(f"Clock stages by role at {POWER_CORNER} (delay: one load within {DELAY_WIRE_UM:.0f} um)")
    text()
    head = ["level", "role", "cells", "area um2", "wire um", "load fF"]
    if power:
        head.append("power mW")
    rows = []
    for level in LEVELS:
        sinks, stages = trees[level]
        roles = stage_roles(sinks, stages)
        for role in ROLES:
            names = [name for name, kind in roles.items() if kind == role]
            row = [level, role, len(names), f"{sum(stages[name]['area'] for name in names):.1f}",
                   f"{sum(stages[name]['wire'] for name in names):.0f}",
                   f"{sum(stages[name]['load'] for name in names):.0f}"]
            if power:
                by_instance = power[level][1]
                missing = [name for name in names if plain(name) not in by_instance]
                if missing:
                    raise Unreadable(f"{power[level][0]}: no power of {len(missing)} clock stages, {missing[0]} first")
                row.append(f"{sum(by_instance[plain(name)] for name in names):.3f}")
            rows.append(row)
    text.table(head, rows)

    sinks, stages = trees[TOP]
    roles = stage_roles(sinks, stages)
    text()
    text(f"Trunk of the top's clk by where its stages stand, at {POWER_CORNER}")
    text()
    rows = []
    for place in ("south", "west", "north", "east", "between"):
        names = [name for name, role in roles.items()
                 if role in ("trunk", "delay") and region(stages[name]["x"], stages[name]["y"], outlines) == place]
        if names:
            rows.append([place, len(names), sum(1 for name in names if roles[name] == "delay"),
                         f"{sum(stages[name]['wire'] for name in names):.0f}"])
    text.table(["place", "stages", "delay", "wire um"], rows)

    text()
    text(f"Runs of delay stages in the top's clk tree at {POWER_CORNER}, west to east")
    text()
    rows = []
    stacks = delay_stacks(sinks, stages, roles)
    for first, (length, delay, count) in sorted(stacks.items(), key=lambda item: stages[item[0]]["x"]):
        stage = stages[first]
        rows.append([first, region(stage["x"], stage["y"], outlines), f"{stage['x']:.0f}", f"{stage['y']:.0f}",
                     length, f"{delay:.0f}", count])
    text.table(["first stage", "place", "x um", "y um", "stages", "delay ps", "sinks"], rows)


def non_common_table(text, reports, tops):
    text()
    text("Non-common clock delay of the strip registers beside each partition and")
    text(f"the partition's registers, with the {DERATE:.0%} derates' pessimism on it")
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
    text("'parted' is where the register's clock path leaves the pin's; 'tapped' is the")
    text("same figure had the register branched off at the pin's last stage.")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("results", type=Path)
    parser.add_argument("--signoff", type=Path)
    options = parser.parse_args()

    text = Text()
    try:
        signoff = {}
        power_figures = {}
        power = {}
        if options.signoff:
            for level in LEVELS:
                path, figures = read_figures(options.signoff, level)
                signoff[level] = (path, figures)
                power_figures[level] = {name: figure(figures, path, name) for name in POWER_FIGURES}
                power[level] = read_instance_power(options.signoff, level)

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
            tops[corner] = (sinks, stages, pins)
        trees = {PART: read_tree(options.results, PART, POWER_CORNER), TOP: tops[POWER_CORNER][:2]}
        outlines = [pin["outline"] for pin in tops[POWER_CORNER][2]]

        trees_table(text, reports, signoff_means)
        depth_table(text, reports)
        pins_table(text, reports)
        roles_table(text, trees, outlines, power)
        non_common_table(text, reports, tops)
        if options.signoff:
            power_tables(text, power_figures, len(outlines))
    except Unreadable as fault:
        print(f"CLOCK TREE SUMMARY FAILED: {fault}")
        return 1

    (options.results / "summary.txt").write_text("\n".join(text.lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
