#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_compare.py   Endpoint slacks of an ECO against its frozen design
# ------------------------------------------------------------------------------
"""Sets each endpoint's setup and hold slack in the ECO's sign-off run beside
the frozen design's, in every mode and corner named.

usage: eco_compare.py FROZEN_RUN ECO_RUN --modes M... --corners C...
                      [--allow PATTERN...] [--limit PS]

Fails where an endpoint of the frozen run is more than LIMIT ps (default 2)
worse in the ECO's run or missing from it, unless its name matches an
allowed pattern, whose figures are printed instead, and on a run folder
whose timing tables are missing or cannot be read.
"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_compare import InputError, signoff_timing  # noqa: E402

CHECKS = (("max", "setup"), ("min", "hold"))


def allowed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def compare(frozen_run, eco_run, mode, corner, patterns, limit):
    frozen, _ = signoff_timing(frozen_run, mode, corner)
    eco, _ = signoff_timing(eco_run, mode, corner)
    lines = []
    faults = []
    for side, check in CHECKS:
        worse = []
        missing = []
        for endpoint, (before, _) in frozen[side].items():
            if endpoint not in eco[side]:
                (lines if allowed(endpoint, patterns) else missing).append(endpoint)
                continue
            after = eco[side][endpoint][0]
            if allowed(endpoint, patterns):
                lines.append(f"  {mode} {corner} {check}: {endpoint} {before:+.1f} -> {after:+.1f} ps (allowed)")
            elif after < before - limit:
                worse.append((after - before, endpoint, before, after))
        added = [name for name in eco[side] if name not in frozen[side]]
        for name in added:
            lines.append(f"  {mode} {corner} {check}: {name} only in the ECO, {eco[side][name][0]:+.1f} ps")
        shifts = [eco[side][name][0] - before for name, (before, _) in frozen[side].items()
                  if name in eco[side] and not allowed(name, patterns)]
        worst = min(shifts) if shifts else 0.0
        lines.append(f"{mode} {corner} {check}: {len(shifts)} endpoints compared, worst change {worst:+.2f} ps, "
                     f"{len(worse)} worse by more than {limit:g} ps, {len(missing)} missing")
        for change, endpoint, before, after in sorted(worse)[:10]:
            faults.append(f"{mode} {corner} {check}: {endpoint} {before:+.1f} -> {after:+.1f} ps ({change:+.1f})")
        for endpoint in missing[:10]:
            faults.append(f"{mode} {corner} {check}: {endpoint} is missing from the ECO's run")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("frozen_run")
    parser.add_argument("eco_run")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()

    faults = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                lines, found = compare(args.frozen_run, args.eco_run, mode, corner, args.allow, args.limit)
            except (OSError, InputError) as error:
                print(f"ECO COMPARE FAIL: {mode} {corner}: {error}")
                return 1
            print("\n".join(lines))
            faults.extend(found)
    if faults:
        print(f"ECO COMPARE FAIL: {len(faults)} endpoints worse than the frozen design's by more than "
              f"{args.limit:g} ps or missing")
        for fault in faults[:40]:
            print(f"  {fault}")
        return 1
    print(f"ECO COMPARE PASS: no endpoint worse than the frozen design's by more than {args.limit:g} ps, "
          f"allowed endpoints aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
