#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flat_timing_summary.py   Slack table of the flat timing runs
# ------------------------------------------------------------------------------
"""flat_timing_summary.py RESULTS_DIR RUN...

Each RUN is MODE_CORNER and names the folder RESULTS_DIR/RUN, in which
flat_timing.tcl wrote slacks.tsv. Prints the worst setup and hold slack of
every run, with its count of failing endpoints, its worst path and the worst
path that crosses a partition's edge, and writes the same table to
RESULTS_DIR/summary.txt. Exits 1 if any slack is negative, or if a run's
results are missing or cannot be read."""

import sys
from pathlib import Path

CHECKS = ("setup", "hold")
SCOPES = ("all", "crossing")


class Unreadable(Exception):
    pass


def number(text, kind, where):
    try:
        return kind(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def read_run(path, mode, corner):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    run = {"paths": {}}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        key = fields[0]
        if ended:
            raise Unreadable(f"{where}: text after the end")
        if key == "end" and len(fields) == 1:
            ended = True
        elif key in ("mode", "corner") and len(fields) == 2:
            run[key] = fields[1]
        elif key == "cells" and len(fields) == 2:
            run[key] = number(fields[1], int, where)
        elif key == "seconds" and len(fields) == 2:
            run[key] = number(fields[1], float, where)
        elif key == "peak_mb" and len(fields) == 2:
            run[key] = number(fields[1], int, where)
        elif key in ("scan_en", "scan_en_pclk") and len(fields) == 8 and fields[1] in CHECKS:
            slack = number(fields[2], float, where)
            timed, enables, tied = (number(field, int, where) for field in fields[3:6])
            arrival = None if fields[6] == "-" else number(fields[6], float, where)
            run.setdefault(key, {})[fields[1]] = (slack, timed, enables, tied, arrival, fields[7])
        elif key in CHECKS and len(fields) == 6 and fields[1] in SCOPES:
            slack = number(fields[2], float, where)
            failing = None if fields[3] == "-" else number(fields[3], int, where)
            if fields[1] == "all" and failing is None:
                raise Unreadable(f"{where}: no count of failing endpoints")
            run["paths"][(key, fields[1])] = (slack, failing, fields[4], fields[5])
        else:
            raise Unreadable(f"{where}: cannot read '{line}'")
    if not ended:
        raise Unreadable(f"{path} ends early")
    for key in ("mode", "corner", "cells", "seconds", "peak_mb"):
        if key not in run:
            raise Unreadable(f"{path} has no {key}")
    for check in CHECKS:
        for scope in SCOPES:
            if (check, scope) not in run["paths"]:
                raise Unreadable(f"{path} has no {check} slack ({scope})")
    if mode == "shift":
        for key in ("scan_en", "scan_en_pclk"):
            for check in CHECKS:
                if check not in run.get(key, {}):
                    raise Unreadable(f"{path} has no {check} slack of {key}")
    if (run["mode"], run["corner"]) != (mode, corner):
        raise Unreadable(f"{path} holds {run['mode']} {run['corner']}, not {mode} {corner}")
    return run


def launch_lines(results, runs):
    """The earliest launch at each budgeted partition input against its
    budget, over the copies, from each run's launches.tsv"""
    lines = ["", "Earliest launch at the partitions' budgeted inputs (ps after their mean clock arrival):"]
    for run in runs:
        path = results / f"{run['mode']}_{run['corner']}" / "launches.tsv"
        if not path.is_file():
            lines.append(f"  {run['mode']} {run['corner']}: no launch table")
            continue
        rows = [line.split("\t") for line in path.read_text().splitlines()[1:] if line]
        groups = {}
        for row in rows:
            if len(row) != 6:
                lines.append(f"  {run['mode']} {run['corner']}: unreadable row in {path}")
                break
            ports, budget, launch = row[1], float(row[2]), float(row[5])
            earliest = groups.get(ports, (budget, launch, row[0]))
            if launch <= earliest[1]:
                earliest = (budget, launch, row[0])
            groups[ports] = earliest
        for ports, (budget, launch, instance) in groups.items():
            lines.append(f"  {run['mode']:<8} {run['corner']:<3} {ports:<28} budget {budget:5.1f}  "
                         f"launch {launch:6.1f}  margin {launch - budget:+6.1f}  ({instance})")
    return lines


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    results = Path(sys.argv[1])
    faults = []
    runs = []
    for name in sys.argv[2:]:
        mode, _, corner = name.rpartition("_")
        if not mode or not corner:
            faults.append(f"run name '{name}' is not MODE_CORNER")
            continue
        try:
            runs.append(read_run(results / name / "slacks.tsv", mode, corner))
        except Unreadable as fault:
            faults.append(str(fault))

    header = ("mode", "corner", "setup_ns", "setup_failing", "setup_crossing_ns",
              "hold_ns", "hold_failing", "hold_crossing_ns", "seconds", "peak_mb")
    rows = [header]
    for run in runs:
        paths = run["paths"]
        rows.append((
            run["mode"], run["corner"],
            f"{paths['setup', 'all'][0]:.4f}", str(paths["setup", "all"][1]),
            f"{paths['setup', 'crossing'][0]:.4f}",
            f"{paths['hold', 'all'][0]:.4f}", str(paths["hold", "all"][1]),
            f"{paths['hold', 'crossing'][0]:.4f}",
            f"{run['seconds']:.1f}", str(run["peak_mb"])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]

    lines.append("")
    lines.append("Worst paths (start -> end):")
    for run in runs:
        for check in CHECKS:
            for scope in SCOPES:
                slack, _, start, end = run["paths"][check, scope]
                lines.append(f"  {run['mode']:<8} {run['corner']:<3} {check:<5} {scope:<9} "
                             f"{slack:8.4f}  {start} -> {end}")
                if scope == "all" and slack < 0:
                    faults.append(f"{run['mode']} {run['corner']}: {check} slack {slack:.4f} ns, "
                                  f"{run['paths'][check, scope][1]} endpoints failing")

    scan_runs = [run for run in runs if "scan_en" in run]
    if scan_runs:
        lines.append("")
        lines.append("scan_en in shift mode, from its port to every scan enable pin (arrival in ns):")
        for run in scan_runs:
            for key, clock in (("scan_en", "clk"), ("scan_en_pclk", "pclk")):
                for check in CHECKS:
                    slack, timed, enables, tied, arrival, end = run[key][check]
                    arrival_text = "-" if arrival is None else f"{arrival:.4f}"
                    lines.append(f"  {run['mode']:<8} {run['corner']:<3} {clock:<4} {check:<5} {slack:8.4f}  "
                                 f"arrival {arrival_text}  {enables} enable pins ({tied} tied), {timed} endpoints"
                                 f"  -> {end}")
                    if slack < 0:
                        faults.append(f"{run['mode']} {run['corner']}: scan_en {check} slack {slack:.4f} ns "
                                      f"against {clock}")

    lines.extend(launch_lines(results, runs))

    lines.append("")
    if faults:
        lines.append("FLAT TIMING FAIL")
        lines.extend(f"  {fault}" for fault in faults)
    else:
        lines.append("FLAT TIMING PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if results.is_dir():
        (results / "summary.txt").write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
