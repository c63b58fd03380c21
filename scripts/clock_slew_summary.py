#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_slew_summary.py   Clock slew table of every level, corner and mode
# ------------------------------------------------------------------------------

import argparse
import pathlib
import sys

from spare_view import SPARE

KINDS = ["port", "buffer", "inverter", "delay", "gate", "register", "sram", "partition", "other"]
HEADER_KEYS = ["level", "corner", "mode", "database", "parasitics", "constraints"]
SHOWN_OVER = 10


class Unreadable(Exception):
    pass


def number(text, path, index):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{index}: '{text}' is not a number")


def read_report(path, run):
    if not path.is_file():
        raise Unreadable(f"{path}: clock slew report is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise Unreadable(f"{path}: clock slew report is empty")

    report = {"limits": {}, "kinds": {}, "worst": {}, "over": [], "unclocked": [], "spare": [], "verdict": None}
    ended = False
    for index, line in enumerate(lines, 1):
        if ended:
            raise Unreadable(f"{path}:{index}: line after the end")
        fields = line.split()
        if not fields:
            raise Unreadable(f"{path}:{index}: empty line")
        key, values = fields[0], fields[1:]
        if key in HEADER_KEYS and len(values) == 1:
            report[key] = values[0]
        elif key == "scan_enable" and len(values) == 1:
            report[key] = int(number(values[0], path, index))
        elif key == "spares" and len(values) == 1:
            report[key] = int(number(values[0], path, index))
        elif key == "limit" and len(values) == 2:
            report["limits"][values[0]] = number(values[1], path, index)
        elif key == "kind" and len(values) == 6 and values[0] in KINDS and values[5] in ("pass", "fail"):
            count, rise, fall, limit = (number(value, path, index) for value in values[1:5])
            report["kinds"][values[0]] = (int(count), rise, fall, limit, values[5])
        elif key == "worst" and len(values) == 3 and values[0] in KINDS:
            report["worst"][values[0]] = (values[1], values[2])
        elif key == "over" and len(values) == 5 and values[1] in KINDS:
            rise, fall, limit = (number(value, path, index) for value in values[2:5])
            report["over"].append((values[0], values[1], rise, fall, limit))
        elif key == "unclocked" and len(values) == 2 and values[1] in KINDS:
            report["unclocked"].append((values[0], values[1]))
        elif key == "spare" and len(values) == 2:
            if not SPARE.match(values[0].rpartition("/")[0]):
                raise Unreadable(f"{path}:{index}: {values[0]} is not the clock pin of a spare")
            report["spare"].append((values[0], values[1]))
        elif key == "verdict" and len(values) == 1 and values[0] in ("pass", "fail"):
            report["verdict"] = values[0]
        elif key == "end" and not values:
            ended = True
        else:
            raise Unreadable(f"{path}:{index}: unparsed line '{line}'")

    if not ended:
        raise Unreadable(f"{path}: the report ends before its last line")
    expected = dict(zip(["corner", "mode"], run.rsplit("_", 2)[1:]))
    expected["level"] = run.rsplit("_", 2)[0]
    for key in HEADER_KEYS:
        if key not in report:
            raise Unreadable(f"{path}: no {key} line")
    for key, value in expected.items():
        if report[key] != value:
            raise Unreadable(f"{path}: {key} is {report[key]}, expected {value}")
    if "spares" not in report:
        raise Unreadable(f"{path}: no spares line")
    if report["spares"] != len(report["spare"]):
        raise Unreadable(f"{path}: {report['spares']} spares counted, {len(report['spare'])} listed")
    if not report["limits"]:
        raise Unreadable(f"{path}: no clock-path limit")
    if not report["kinds"]:
        raise Unreadable(f"{path}: no pins")
    if "register" not in report["kinds"]:
        raise Unreadable(f"{path}: no register clock pin")
    if report["verdict"] is None:
        raise Unreadable(f"{path}: no verdict")
    judged = any(kind[4] == "fail" for kind in report["kinds"].values()) or report["over"] or report["unclocked"]
    if (report["verdict"] == "fail") != bool(judged):
        raise Unreadable(f"{path}: the verdict {report['verdict']} does not follow from its lines")
    return report


TABLE_COLUMNS = ["clock", "pin", "kind", "rise_ps", "fall_ps", "limit_ps", "verdict"]


def read_table(path):
    """Rise and fall slew in ps of every pin of a session's table."""
    if not path.is_file():
        raise Unreadable(f"{path}: clock slew table is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise Unreadable(f"{path}:1: columns are not {' '.join(TABLE_COLUMNS)}")
    slews = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise Unreadable(f"{path}:{index}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
        if fields[1] in slews:
            raise Unreadable(f"{path}:{index}: pin {fields[1]} twice")
        slews[fields[1]] = (number(fields[3], path, index), number(fields[4], path, index))
    if not slews:
        raise Unreadable(f"{path}: no pins")
    return slews


def compare(folder, other, run, tolerance):
    """Worst slew difference in ps between two sessions of one run, its pin,
    the pin count and the pins over the tolerance or in one table alone."""
    mine = read_table(folder / f"{run}.tsv")
    theirs = read_table(other / f"{run}.tsv")
    faults = [f"{run}: {name} is only in {folder}" for name in sorted(set(mine) - set(theirs))]
    faults += [f"{run}: {name} is only in {other}" for name in sorted(set(theirs) - set(mine))]
    worst = (0.0, "-")
    for name in sorted(set(mine) & set(theirs)):
        difference = max(abs(mine[name][0] - theirs[name][0]), abs(mine[name][1] - theirs[name][1]))
        if difference > worst[0]:
            worst = (difference, name)
        if difference > tolerance:
            faults.append(f"{run}: {name} rise {mine[name][0]:.2f} against {theirs[name][0]:.2f} ps, "
                          f"fall {mine[name][1]:.2f} against {theirs[name][1]:.2f} ps")
    return worst, len(mine), faults


def main():
    parser = argparse.ArgumentParser(description="Clock slew table of every level, corner and mode")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+", help="LEVEL_CORNER_MODE")
    parser.add_argument("--against", type=pathlib.Path,
                        help="folder of the same runs on other parasitics, whose slews must agree pin by pin")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps, for --against")
    args = parser.parse_args()

    rows = []
    faults = []
    misses = []
    spares = {}
    for run in args.runs:
        try:
            report = read_report(args.folder / f"{run}.txt", run)
        except Unreadable as error:
            faults.append(str(error))
            continue
        if report["spares"]:
            spares.setdefault((report["level"], report["spares"]), []).append(run)
        for kind in KINDS:
            if kind not in report["kinds"]:
                continue
            count, rise, fall, limit, verdict = report["kinds"][kind]
            rows.append([report["level"], report["corner"], report["mode"], kind, str(count),
                         f"{rise:.1f}", f"{fall:.1f}", f"{limit:.0f}", verdict, report["worst"].get(kind, ("-", "-"))[0]])
        for name, kind, rise, fall, limit in report["over"]:
            misses.append(f"{run}: {name} ({kind}) rise {rise:.1f} ps, fall {fall:.1f} ps, limit {limit:.0f} ps")
        for name, kind in report["unclocked"]:
            misses.append(f"{run}: {name} ({kind}) has no rising clock edge")

    header = ["level", "corner", "mode", "kind", "pins", "rise_ps", "fall_ps", "limit_ps", "verdict", "worst rise at"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    text = [" ".join(field.ljust(width) for field, width in zip(header, widths)).rstrip()]
    text += [" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    text.append("")
    for (level, count), runs in spares.items():
        text.append(f"spare {level}: {count} spare flops with a tied-off clock, off the trees, in {len(runs)} runs")
    over_count = len(misses)
    for line in misses[:SHOWN_OVER]:
        text.append(f"miss  {line}")
    if over_count > SHOWN_OVER:
        text.append(f"miss  ... {over_count} in all")
    differences = []
    if args.against:
        rows = []
        for run in args.runs:
            try:
                (worst, pin), count, unequal = compare(args.folder, args.against, run, args.tolerance)
            except Unreadable as error:
                faults.append(str(error))
                continue
            rows.append([run, str(count), f"{worst:.3f}", pin])
            differences += unequal
        header = ["run", "pins", "worst_diff_ps", "at"]
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        text.append("")
        text.append(f"against {args.against}, within {args.tolerance} ps at every pin:")
        text += [" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in [header] + rows]
        for line in differences[:SHOWN_OVER]:
            text.append(f"differ  {line}")
        if len(differences) > SHOWN_OVER:
            text.append(f"differ  ... {len(differences)} in all")
        if differences:
            text.append(f"FAIL: {len(differences)} pins differ from {args.against} by more than {args.tolerance} ps "
                        f"or are in one table alone")
        elif rows:
            text.append(f"equal: every pin of {len(rows)} runs within {args.tolerance} ps of {args.against}")
    for fault in faults:
        text.append(f"FAIL: {fault}")
    if faults or misses:
        text.append(f"FAIL: clock slew, {len(faults)} runs unread and {over_count} pins over the limit or unclocked")
    else:
        text.append(f"PASS: clock slew within the limit at every clock tree pin of {len(args.runs)} runs")

    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults or misses or differences else 0


if __name__ == "__main__":
    sys.exit(main())
