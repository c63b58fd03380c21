#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_files.py   RTL file list of a level, from its design file
# ------------------------------------------------------------------------------
"""Prints the RTL files that a design file lists, one a line, to stdout."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py designs/NAME.json")
    design = json.loads(Path(sys.argv[1]).read_text())
    missing = [name for name in design["files"] if not Path(name).is_file()]
    if missing:
        sys.exit("missing RTL files: " + " ".join(missing))
    for name in design["files"]:
        print(name)


if __name__ == "__main__":
    main()
