#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_compare.py   Hand-off readback against sign-off's own timing
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

READBACK = re.compile(r"^readback: (\S+) (\S+) at (\S+), worst setup slack (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]")

# Row kinds of sign-off's sta.tsv. Only slack, reference and end are read; a
# row of any kind not listed here is a format that this script does not know.
SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
                 "register", "sdc", "sink", "slack", "width", "worst"}


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, encoding="utf-8", errors="replace") as text:
        lines = text.read().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def signoff_figures(folder, modes, corners):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        with open(path, encoding="utf-8") as text:
            figures = json.load(text)["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path} cannot be read: {error}")
    found = {}
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)):
                    raise InputError(f"{path} has no figure {key}")
                found[mode, corner, check] = value * 1000.0
    return found


# Each endpoint's setup and hold slack in ps with its startpoint, and the
# reference register of each clock's port budgets
def signoff_timing(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    lines = read_lines(path)
    slacks = {"max": {}, "min": {}}
    references = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in SIGNOFF_KINDS:
            raise InputError(f"{path}:{number}: cannot be parsed: {line[:100]}")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise InputError(f"{path}:{number}: cannot be parsed: {line[:100]}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: cannot be parsed: {line[:100]}")
            side = slacks[fields[1]]
            if fields[5] not in side or slack < side[fields[5]][0]:
                side[fields[5]] = (slack, fields[6])
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: cannot be parsed: {line[:100]}")
            references[fields[1]] = fields[2]
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise InputError(f"{path} has no end row, so it was cut short")
    if not slacks["max"] or not slacks["min"]:
        raise InputError(f"{path} has no setup or no hold slack")
    if not references:
        raise InputError(f"{path} names no reference register")
    return slacks, references


def readback_worst(folder, level, mode, corner):
    path = os.path.join(folder, "logs", f"readback_{corner}_{mode}.log")
    found = None
    for line in read_lines(path):
        written = READBACK.match(line)
        if written:
            if written.groups()[:3] != (level, mode, corner):
                raise InputError(f"{path} reads back {written[1]} in {written[2]} mode at {written[3]}")
            found = (float(written[4]), float(written[5]))
    if found is None:
        raise InputError(f"{path} has no worst slack line")
    return found


def readback_endpoints(folder, mode, corner):
    path = os.path.join(folder, "logs", f"readback_{corner}_{mode}.tsv")
    lines = read_lines(path)
    if lines[0].split("\t") != ["endpoint", "setup_ps", "hold_ps"]:
        raise InputError(f"{path}: the first line does not name the columns endpoint, setup_ps, hold_ps")
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            raise InputError(f"{path}:{number}: cannot be parsed: {line[:100]}")
        for side, value in zip(("max", "min"), fields[1:]):
            if value == "-":
                continue
            try:
                slacks[side][fields[0]] = float(value)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot be parsed: {line[:100]}")
    if not slacks["max"] or not slacks["min"]:
        raise InputError(f"{path} has no setup or no hold slack")
    return slacks


def readback_references(folder, level, mode, corner):
    path = os.path.join(folder, f"{level}_{mode}_{corner}.sdc")
    references = {}
    for line in read_lines(path):
        if "-reference_pin" not in line:
            continue
        found = REFERENCE.search(line)
        if not found:
            raise InputError(f"{path}: cannot be parsed: {line[:100]}")
        references.setdefault(found[1], set()).add(found[2])
    for clock, pins in references.items():
        if len(pins) != 1:
            raise InputError(f"{path}: clock {clock} has {len(pins)} reference registers")
    return {clock: pins.pop() for clock, pins in references.items()}


def compare(arguments):
    signoff_folder = arguments.signoff
    handoff_folder = arguments.handoff
    level = arguments.level
    figures = signoff_figures(signoff_folder, arguments.modes, arguments.corners)

    rows = []
    notes = []
    optimistic = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            signoff_slacks, signoff_references = signoff_timing(signoff_folder, mode, corner)
            setup, hold = readback_worst(handoff_folder, level, mode, corner)
            endpoints = readback_endpoints(handoff_folder, mode, corner)
            references = readback_references(handoff_folder, level, mode, corner)

            same = "yes"
            for clock, pin in sorted(signoff_references.items()):
                if references.get(clock) != pin:
                    same = "no"
                    notes.append(f"{mode} {corner}: {clock} budgets count from {references.get(clock, 'no register')}, "
                                 f"sign-off's from {pin}")

            for check, side, readback in (("setup", "max", setup), ("hold", "min", hold)):
                signoff = figures[mode, corner, check]
                difference = readback - signoff
                rows.append((mode, corner, check, signoff, readback, difference, same))
                if difference > 0:
                    optimistic.append((mode, corner, check, difference))

                # Both sides' worst endpoints as the other side reads them
                if abs(difference) > arguments.explain:
                    ours = endpoints[side]
                    theirs = signoff_slacks[side]
                    for label, endpoint in (("sign-off's", min(theirs, key=theirs.get)),
                                            ("the readback's", min(ours, key=ours.get))):
                        at_signoff = f"{theirs[endpoint][0]:.3f} ps from {theirs[endpoint][1]}" \
                            if endpoint in theirs else "not timed"
                        at_readback = f"{ours[endpoint]:.3f} ps" if endpoint in ours else "not timed"
                        notes.append(f"{mode} {corner} {check}: {label} worst endpoint {endpoint}, "
                                     f"sign-off {at_signoff}, readback {at_readback}")

            # The most optimistic endpoint that both sides time
            for check, side in (("setup", "max"), ("hold", "min")):
                shared = set(endpoints[side]) & set(signoff_slacks[side])
                if not shared:
                    raise InputError(f"{mode} {corner}: no {check} endpoint that both sides time")
                endpoint = max(shared, key=lambda name: endpoints[side][name] - signoff_slacks[side][name][0])
                gap = endpoints[side][endpoint] - signoff_slacks[side][endpoint][0]
                only_readback = len(set(endpoints[side]) - set(signoff_slacks[side]))
                only_signoff = len(set(signoff_slacks[side]) - set(endpoints[side]))
                notes.append(f"{mode} {corner} {check}: {len(shared)} endpoints on both sides ({only_readback} only in the "
                             f"readback, {only_signoff} only at sign-off), most optimistic {endpoint} by {gap:.3f} ps")

    print(f"Hand-off readback of {level} against sign-off, worst slacks in ps (difference: readback less sign-off)")
    print(f"{'mode':<8} {'corner':<6} {'check':<6} {'sign-off':>10} {'readback':>10} {'difference':>10}  reference as sign-off's")
    for mode, corner, check, signoff, readback, difference, same in rows:
        print(f"{mode:<8} {corner:<6} {check:<6} {signoff:>10.3f} {readback:>10.3f} {difference:>+10.3f}  {same}")
    for note in notes:
        print(f"note  {note}")

    failed = [row for row in optimistic if row[3] >= arguments.resolution]
    for mode, corner, check, difference in optimistic:
        verdict = "FAIL" if difference >= arguments.resolution else "below the resolution"
        print(f"optimistic  {mode} {corner} {check} by {difference:.3f} ps, {verdict}")
    if failed:
        print(f"HANDOFF AGAINST SIGNOFF FAIL: {level}, {len(failed)} worst slacks more optimistic than sign-off's "
              f"by {arguments.resolution} ps or more")
        return 1
    print(f"HANDOFF AGAINST SIGNOFF PASS: {level}, no worst slack more optimistic than sign-off's by "
          f"{arguments.resolution} ps or more, {len(optimistic)} below it")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("handoff", help="the level's hand-off folder, with the readback's logs")
    parser.add_argument("signoff", help="the level's sign-off run folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--resolution", type=float, default=0.5,
                        help="ps by which a readback may be optimistic and still pass, the rounding of a whole ps")
    parser.add_argument("--explain", type=float, default=5.0,
                        help="ps of difference beyond which both sides' worst endpoints are looked up on the other side")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except InputError as error:
        print(f"HANDOFF AGAINST SIGNOFF FAIL: {arguments.level}, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
