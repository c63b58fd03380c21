#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bad_inputs.py   Broken inputs that flat timing must refuse
# ------------------------------------------------------------------------------
"""bad_inputs.py PART_DIR CONSTRAINTS_DIR OUT_DIR

Writes OUT_DIR/part, the partition's sign-off outputs with the clock net
left out of parasitics/SS.spef, OUT_DIR/tied, the same outputs with one
spare flip-flop renamed so that it is a tied flop without a spare's name,
OUT_DIR/func.sdc, the top's functional constraints with the core clock
cut from 941 to 700 ps, OUT_DIR/shift.sdc, the top's shift constraints with
scan_en held at 1, and OUT_DIR/shift_gate.sdc, the same constraints with the
path to one clock gate's scan enable cut. Exits 1 if any change cannot be
made."""

import re
import sys
from pathlib import Path

CLOCK_NET = "clk"
SPARE = "spare_00_flop0"
NOT_SPARE = "tied_00_flop0"
PERIOD = "941"
SHORT_PERIOD = "700"


def drop_net(source, target, net):
    """Copies a SPEF without the D_NET of one net."""
    index = None
    skipping = False
    dropped = False
    with source.open() as spef, target.open("w") as copy:
        for line in spef:
            fields = line.split()
            if index is None and len(fields) == 2 and fields[1] == net and re.fullmatch(r"\*\d+", fields[0]):
                index = fields[0]
            if fields[:1] == ["*D_NET"] and len(fields) > 1 and fields[1] in (index, net):
                skipping = True
                dropped = True
            if not skipping:
                copy.write(line)
            elif fields[:1] == ["*END"]:
                skipping = False
    return dropped


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    part_dir, constraints, out = (Path(argument) for argument in sys.argv[1:])
    out = out.resolve()

    # Partition with its clock net unextracted
    (out / "part" / "layout").mkdir(parents=True, exist_ok=True)
    (out / "part" / "parasitics").mkdir(parents=True, exist_ok=True)
    netlist = out / "part" / "layout" / "final.v"
    netlist.unlink(missing_ok=True)
    netlist.symlink_to((part_dir / "layout" / "final.v").resolve())
    if not drop_net(part_dir / "parasitics" / "SS.spef", out / "part" / "parasitics" / "SS.spef", CLOCK_NET):
        print(f"bad_inputs: no net {CLOCK_NET} in {part_dir}/parasitics/SS.spef")
        return 1

    # A tied flop without a spare's name
    (out / "tied" / "layout").mkdir(parents=True, exist_ok=True)
    (out / "tied" / "parasitics").mkdir(parents=True, exist_ok=True)
    for name in ("layout/final.v", "parasitics/SS.spef"):
        text = (part_dir / name).read_text()
        renamed, count = re.subn(rf"\b{SPARE}\b", NOT_SPARE, text)
        if count == 0:
            print(f"bad_inputs: no {SPARE} in {part_dir}/{name}")
            return 1
        (out / "tied" / name).write_text(renamed)

    # Core clock cut
    shared = constraints / f"{constraints.name}.sdc"
    text, count = re.subn(rf"^(\s*set core_period) {PERIOD}$", rf"\1 {SHORT_PERIOD}",
                          shared.read_text(), flags=re.MULTILINE)
    if count != 1:
        print(f"bad_inputs: {shared} sets the core period {count} times to {PERIOD}")
        return 1
    (out / shared.name).write_text(text)
    mode_file = constraints / "func.sdc"
    text, count = re.subn(rf"^source {re.escape(str(shared))}$", f"source {out / shared.name}",
                          mode_file.read_text(), flags=re.MULTILINE)
    if count != 1:
        print(f"bad_inputs: {mode_file} does not source {shared}")
        return 1
    (out / "func.sdc").write_text(text)

    # scan_en held in shift mode
    mode_file = constraints / "shift.sdc"
    text = mode_file.read_text()
    if f"source {shared}" not in text:
        print(f"bad_inputs: {mode_file} does not source {shared}")
        return 1
    (out / "shift.sdc").write_text(text + "set_case_analysis 1 [get_ports scan_en]\n")
    gate = "[lindex [get_cells -hierarchical -filter {ref_name =~ ICG*} *] 0]"
    (out / "shift_gate.sdc").write_text(
        text + f"set_false_path -to [get_pins -of_objects {gate} -filter {{lib_pin_name == SE}}]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
