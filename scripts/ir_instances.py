#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_instances.py   Static drop of each partition instance across levels
# ------------------------------------------------------------------------------
"""ir_instances.py [--part RUN] [--top RUN] [--def DEF] [--lef LEF] [--out FILE]

Adds the top's worst drop on each partition instance to the partition's own
worst drop, scales the sum to 1.25 times the workload's power, and holds it
and the top's own worst drop to 3 % of the supply on each rail. Exits 1 when a
figure is over the limit and 2 when an input is missing or cannot be read."""

import argparse
import csv
import json
import math
import re
import sys
import traceback
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOAD_SCALE = 1.25
LIMIT_PCT = 3.0
EDGE_UM = 0.01

ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")
TURNED = ("W", "E", "FW", "FE")


class Unreadable(Exception):
    pass


# ==============================================================================
# Reading
# ==============================================================================

def read_text(path, what):
    if not path.is_file():
        raise Unreadable(f"{path}: {what} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Unreadable(f"{path}: {what} is empty")
    return text


def run_design(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path, "sign-off report"))
        return report["top"]
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path}: no design name in the sign-off report")


def supply_volts(run):
    path = run / "ir" / "VDD.tcl"
    match = re.search(r'^set ::so::volts "?([^"\s]+)"?\s*$', read_text(path, "static drop script"), re.M)
    if match is None:
        raise Unreadable(f"{path}: no supply voltage (::so::volts)")
    try:
        volts = float(match.group(1))
    except ValueError:
        raise Unreadable(f"{path}: supply voltage {match.group(1)!r} is not a number")
    if not math.isfinite(volts) or volts <= 0:
        raise Unreadable(f"{path}: supply voltage {volts} is not usable")
    return volts


def worst_by_instance(run, rail, volts):
    """Worst drop in volts of every instance in one rail's voltage file, with its place."""
    path = run / "ir" / f"{rail}.voltage.csv"
    lines = read_text(path, f"{rail} voltage file").splitlines()
    rows = csv.reader(lines)
    header = next(rows)
    if header != COLUMNS:
        raise Unreadable(f"{path}:1: header is {','.join(header)!r}, expected {','.join(COLUMNS)!r}")
    nominal = volts if RAILS[rail] == "power" else 0.0

    worst = {}
    for number, fields in enumerate(rows, start=2):
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        instance, terminal, _, x, y, voltage = fields
        if terminal != rail:
            raise Unreadable(f"{path}:{number}: terminal {terminal!r} in the {rail} file")
        try:
            x, y, voltage = float(x), float(y), float(voltage)
        except ValueError:
            raise Unreadable(f"{path}:{number}: location or voltage is not a number")
        if not all(math.isfinite(value) for value in (x, y, voltage)):
            raise Unreadable(f"{path}:{number}: location or voltage is not finite")
        instance = instance.replace("\\", "")
        drop = nominal - voltage if RAILS[rail] == "power" else voltage
        if instance not in worst or drop > worst[instance][0]:
            worst[instance] = (drop, x, y)
    if not worst:
        raise Unreadable(f"{path}: no rows for {rail}")
    return worst


def macro_size(path):
    text = read_text(path, "partition LEF")
    macros = list(re.finditer(r"^\s*MACRO\s+(\S+)", text, re.M))
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected the partition alone")
    master = macros[0].group(1)
    body = text[macros[0].end():]
    size = re.search(r"^\s*SIZE\s+(\d+\.?\d*)\s+BY\s+(\d+\.?\d*)\s*;", body, re.M)
    if size is None:
        raise Unreadable(f"{path}: no SIZE for {master}")

    # The partition's voltage files are in its die frame, which is the
    # macro's only while the LEF origin stays at the lower left corner.
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise Unreadable(f"{path}: origin {origin.group(1)} {origin.group(2)} is not at the corner")
    return master, float(size.group(1)), float(size.group(2))


def placements(path, master):
    """Origin in um and orientation of each instance of the partition in the top's DEF."""
    text = read_text(path, "top DEF")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if design is None or units is None or section is None:
        raise Unreadable(f"{path}: no DESIGN, UNITS or COMPONENTS")
    dbu = int(units.group(1))

    placed = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        name = words[1].replace("\\", "")
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if where is None:
            raise Unreadable(f"{path}: {name} is not placed")
        if where.group(3) not in ORIENTATIONS:
            raise Unreadable(f"{path}: {name} has orientation {where.group(3)!r}")
        placed[name] = (int(where.group(1)) / dbu, int(where.group(2)) / dbu, where.group(3))
    if not placed:
        raise Unreadable(f"{path}: no instance of {master}")
    return design.group(1), placed


# ==============================================================================
# Geometry
# ==============================================================================

def to_die(x, y, placement, width, height):
    left, bottom, orientation = placement
    turned = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]
    return left + turned[0], bottom + turned[1]


def footprint(placement, width, height):
    left, bottom, orientation = placement
    if orientation in TURNED:
        width, height = height, width
    return left, bottom, left + width, bottom + height


def inside(x, y, box):
    return box[0] - EDGE_UM <= x <= box[2] + EDGE_UM and box[1] - EDGE_UM <= y <= box[3] + EDGE_UM


def place(x, y):
    return f"({x:.3f}, {y:.3f})"


# ==============================================================================
# Table
# ==============================================================================

def build_rows(args):
    part_run, top_run = Path(args.part), Path(args.top)
    master, width, height = macro_size(Path(args.lef))
    design, placed = placements(Path(args.def_file), master)

    if run_design(part_run) != master:
        raise Unreadable(f"{part_run}: the run is of {run_design(part_run)}, not of {master}")
    if run_design(top_run) != design:
        raise Unreadable(f"{top_run}: the run is of {run_design(top_run)}, not of {design}")
    volts = supply_volts(part_run)
    if supply_volts(top_run) != volts:
        raise Unreadable(f"the partition run is at {volts} V and the top run at {supply_volts(top_run)} V")

    rows = []
    for rail in RAILS:
        part_worst = worst_by_instance(part_run, rail, volts)
        top_worst = worst_by_instance(top_run, rail, volts)
        part_instance = max(part_worst, key=lambda name: part_worst[name][0])
        part_drop, part_x, part_y = part_worst[part_instance]
        if not inside(part_x, part_y, (0.0, 0.0, width, height)):
            raise Unreadable(f"{rail}: the partition's worst drop {place(part_x, part_y)} lies outside its "
                             f"{width} x {height} um outline")

        # The top's solver joins every supply pin of an instance to one node
        # at their mean position, so the top's row is that node's drop and
        # place, and the pins count as equal there.
        for instance in sorted(placed):
            if instance not in top_worst:
                raise Unreadable(f"{top_run}/ir/{rail}.voltage.csv: no rows for {instance}")
            top_drop, top_x, top_y = top_worst[instance]
            if not inside(top_x, top_y, footprint(placed[instance], width, height)):
                raise Unreadable(f"{rail}: the top's row for {instance} at {place(top_x, top_y)} lies outside it")
            total = LOAD_SCALE * (top_drop + part_drop)
            rows.append((instance, rail, top_drop, part_drop, total, place(top_x, top_y),
                         place(*to_die(part_x, part_y, placed[instance], width, height))))

        top_instance = max(top_worst, key=lambda name: top_worst[name][0])
        top_drop, top_x, top_y = top_worst[top_instance]
        rows.append((design, rail, top_drop, None, LOAD_SCALE * top_drop, place(top_x, top_y), "-"))
    return volts, sorted(rows, key=lambda row: (row[0] == design, row[0], row[1]))


def format_table(volts, rows):
    lines = [f"Static drop at {LOAD_SCALE} times the workload's power, of the {volts} V supply, "
             f"limit {LIMIT_PCT} % per rail", ""]
    heading = (f"{'instance':<10}{'rail':<6}{'top mV':>8}{'part mV':>9}{f'x{LOAD_SCALE} mV':>10}{'%':>8}  "
               f"{'top worst at (um)':<22}{'partition worst at (um)':<25}result")
    lines += [heading, "-" * len(heading)]

    failed = []
    for instance, rail, top_drop, part_drop, total, top_at, part_at in rows:
        share = 100.0 * total / volts
        passed = share <= LIMIT_PCT
        if not passed:
            failed.append(f"{instance} {rail}")
        part_mv = "-" if part_drop is None else f"{1000 * part_drop:.3f}"
        lines.append(f"{instance:<10}{rail:<6}{1000 * top_drop:>8.3f}{part_mv:>9}{1000 * total:>10.3f}"
                     f"{share:>8.3f}  {top_at:<22}{part_at:<25}{'pass' if passed else 'FAIL'}")

    lines.append("")
    if failed:
        lines.append(f"FAIL: over {LIMIT_PCT} % at {', '.join(failed)}")
    else:
        worst = max(rows, key=lambda row: row[4])
        lines.append(f"PASS: worst {100.0 * worst[4] / volts:.3f} % at {worst[0]} {worst[1]}")
    return "\n".join(lines) + "\n", not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/signoff/fkns_part", help="partition sign-off folder")
    parser.add_argument("--top", default="build/signoff/fkns", help="top sign-off folder")
    parser.add_argument("--def", dest="def_file", default="build/fkns/final.def", help="top DEF")
    parser.add_argument("--lef", default="build/fkns_part/fkns_part.lef", help="partition LEF")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    # A table left from an earlier run must not stand for this one.
    if args.out:
        Path(args.out).unlink(missing_ok=True)

    try:
        volts, rows = build_rows(args)
    except Unreadable as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)

    table, passed = format_table(volts, rows)
    print(table, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(table)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
