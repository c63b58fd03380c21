#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py   Floorplan and scan targets of a placed level
# ------------------------------------------------------------------------------
"""check_floorplan.py LEVEL BUILD_DIR

Reads BUILD_DIR/floorplan.def and BUILD_DIR/place.def, the kit's LEF sizes
(and, for the top, the partition's LEF beside its build folder) and the
flow's layer settings, and holds them to the floorplan and scan targets of
the level. Prints one line for each target and exits 1 if any is
missed or cannot be judged."""

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ORIENT_MIRRORED_Y = "FN"
ORIENT_PLAIN = "N"
TAP_MASTER = re.compile(r"^TAPCELL_")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# ==============================================================================
# Targets of the partition
# ==============================================================================

PARTITION = {
    "utilization": (0.53, 0.01),
    "sram_count": 6,
    "sram_channel_um": (12.0, 1.0),
    "halo_um": (1.0, 2.0),
    "top_layer": "M6",
    "chains": 4,
    "clock_centre_um": 1.0,
    "sides": [
        ("south", r"^(clk|rst_n|ld_.*|cfg_.*|bist_.*|err_.*|busy|scan_.*|test_mode)$"),
        ("north", r"^ul_.*$"),
        ("west", r"^prof_in_.*$"),
        ("east", r"^prof_out_.*$"),
    ],
    "flow_scripts": ["flow/fkns_part/place.tcl", "flow/fkns_part/pdn.tcl"],
}

# ==============================================================================
# Targets of the top
# ==============================================================================

TOP = {
    "aspect": (4.0, 0.02),
    "partitions": 4,
    "partition_master": "fkns_part",
    "channel_um": 10.0,
    "sram_count": 2,
    "top_layer": "M7",
    "clock_centre_um": 1.0,
    "sides": [
        ("south", r"^(clk|in_.*)$"),
        ("north", r"^out_.*$"),
        ("west", r"^(p.*|rst_n|presetn|scan_.*|test_mode)$"),
    ],
    "flow_scripts": ["flow/fkns/place.tcl", "flow/fkns/cts.tcl", "flow/fkns/route.tcl", "flow/fkns/eco.tcl"],
}


class Results:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


# ==============================================================================
# Reading
# ==============================================================================

def lef_sizes():
    sizes = {}
    for lef in sorted((PLATFORM / "lef").glob("*.lef")):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", block)
        design["pins"][name] = {
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": "+ SPECIAL" in block,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)((?:\s*\( \S+ \S+ \))*)", section):
        name, members = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", members)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", special.group(1)))
    return design


def unescape(name):
    return name.replace("\\", "")


# ==============================================================================
# Partition checks
# ==============================================================================

def check_partition(build_dir, results):
    targets = PARTITION
    sizes = lef_sizes()
    start = read_def(build_dir / "floorplan.def")
    placed = read_def(build_dir / "place.def")
    dbu = placed["dbu"]

    # start utilization
    rows = start["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in start["components"].values():
        master = component["master"]
        if TAP_MASTER.match(master):
            continue
        if master not in sizes:
            results.judge("utilization", False, f"no LEF size for {master}")
            return
        width, height = sizes[master]
        used += width * height
    target, tolerance = targets["utilization"]
    share = used / core_area
    results.judge("utilization", abs(share - target) <= tolerance,
                  f"{100 * share:.1f} % of {core_area:.0f} um2 at the floorplan, target {100 * target:.0f} %")

    # SRAM row: count, row along the north edge, mirrored pairs, channels
    core = (min(r[0] for r in placed["rows"]), min(r[1] for r in placed["rows"]),
            max(r[2] for r in placed["rows"]), max(r[3] for r in placed["rows"]))
    srams = sorted(
        ((name, c) for name, c in placed["components"].items() if c["master"].startswith("fakeram")),
        key=lambda item: item[1]["x"])
    results.judge("sram count", len(srams) == targets["sram_count"],
                  f"{len(srams)} SRAMs, target {targets['sram_count']}")
    if len(srams) != targets["sram_count"]:
        return
    width_um, height_um = sizes[srams[0][1]["master"]]
    tops = [(c["y"] / dbu + height_um) for _, c in srams]
    row_top = max(r[3] for r in placed["rows"]) / dbu
    die_top = placed["die"][3] / dbu
    aligned = max(tops) - min(tops) < 0.001 and die_top - max(tops) < 1.0
    results.judge("sram row", aligned,
                  f"tops at {min(tops):.3f} to {max(tops):.3f} um, die top {die_top:.3f} um")
    fixed = all(c["status"] in ("FIXED", "FIRM", "COVER") for _, c in srams)
    results.judge("sram placement", fixed, "all held" if fixed else "some are movable")

    orientation_faults = []
    channels = []
    for index in range(0, len(srams), 2):
        (west_name, west), (east_name, east) = srams[index], srams[index + 1]
        if west["orient"] != ORIENT_MIRRORED_Y:
            orientation_faults.append(f"{unescape(west_name)} {west['orient']}")
        if east["orient"] != ORIENT_PLAIN:
            orientation_faults.append(f"{unescape(east_name)} {east['orient']}")
        channels.append((east["x"] - west["x"]) / dbu - width_um)
    results.judge("sram orientation", not orientation_faults,
                  "pairs face their channels (FN then N)" if not orientation_faults else ", ".join(orientation_faults))
    target, tolerance = targets["sram_channel_um"]
    results.judge("sram channels", all(abs(c - target) <= tolerance for c in channels),
                  "widths " + ", ".join(f"{c:.2f}" for c in channels) + f" um, target {target:.0f} um")

    noise_middle = all("noise" in unescape(name) for name, _ in srams[2:4])
    results.judge("sram order", noise_middle,
                  "noise SRAMs in the middle pair" if noise_middle else "noise SRAMs are not the middle pair")

    # keep-outs around the SRAMs
    halo_x, halo_y = targets["halo_um"]
    boxes = []
    for _, c in srams:
        boxes.append((c["x"] - halo_x * dbu, c["y"] - halo_y * dbu,
                      c["x"] + (width_um + halo_x) * dbu, c["y"] + (height_um + halo_y) * dbu))
    intruders = []
    for name, c in placed["components"].items():
        master = c["master"]
        if master.startswith("fakeram") or c["x"] is None:
            continue
        if master not in sizes:
            intruders.append(f"{unescape(name)} has no LEF size")
            continue
        cell_width, cell_height = sizes[master]
        x0, y0 = c["x"], c["y"]
        x1, y1 = x0 + cell_width * dbu, y0 + cell_height * dbu
        for box in boxes:
            if x0 < box[2] - 1 and box[0] + 1 < x1 and y0 < box[3] - 1 and box[1] + 1 < y1:
                intruders.append(unescape(name))
                break
    results.judge("keep-outs", not intruders,
                  f"no cell within {halo_x:.0f} um east and west or {halo_y:.0f} um north and south of an SRAM"
                  if not intruders else f"{len(intruders)} cells inside, first {intruders[0]}")

    # pin sides
    die = placed["die"]
    misplaced = []
    unmatched = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(name)
        side = None
        for edge, pattern in targets["sides"]:
            if re.match(pattern, plain):
                side = edge
        if side is None:
            unmatched.append(plain)
            continue
        if pin["x"] is None:
            misplaced.append(f"{plain} unplaced")
            continue
        at = {"south": pin["y"] - die[1], "north": die[3] - pin["y"],
              "west": pin["x"] - die[0], "east": die[2] - pin["x"]}[side]
        if at > 1.0 * dbu:
            misplaced.append(f"{plain} not on the {side} edge")
    results.judge("pin sides", not misplaced and not unmatched,
                  "every port on its interface's edge" if not (misplaced or unmatched)
                  else "; ".join((misplaced + [f"{p} has no side" for p in unmatched])[:5]))

    facing = []
    for name, pin in placed["pins"].items():
        plain = unescape(name)
        if plain.startswith("prof_in_"):
            partner = placed["pins"].get(name.replace("prof_in_", "prof_out_"))
            if partner is None or partner["y"] != pin["y"] or partner["layers"] != pin["layers"]:
                facing.append(plain)
    results.judge("profile pins", not facing,
                  "each prof_in bit faces its prof_out bit on its layer" if not facing else f"{len(facing)} differ, first {facing[0]}")

    clock = placed["pins"].get("clk")
    centre = (die[0] + die[2]) / 2
    offset = abs(clock["x"] - centre) / dbu if clock and clock["x"] is not None else float("inf")
    results.judge("clock pin", offset <= targets["clock_centre_um"],
                  f"{offset:.2f} um from the centre of the south edge")

    # routing layers: pins, grid and the flow's settings
    top = targets["top_layer"]
    limit = LAYERS.index(top)
    high = sorted({layer for pin in placed["pins"].values() for layer in pin["layers"]
                   if LAYERS.index(layer) > limit} |
                  {layer for layer in placed["special_layers"] if LAYERS.index(layer) > limit})
    settings = []
    for script in targets["flow_scripts"]:
        for match in re.finditer(r"set_routing_layers\s+(.*)", Path(script).read_text()):
            for low, high_layer in re.findall(r"(M\d)-(M\d)", match.group(1)):
                settings.append((script, high_layer))
    over = [f"{script} routes to {layer}" for script, layer in settings if LAYERS.index(layer) > limit]
    results.judge("routing layers", not high and settings and not over,
                  f"pins, grid and set_routing_layers end at or below {top}"
                  if not high and settings and not over
                  else "; ".join(over + [f"{layer} used" for layer in high] +
                                 ([] if settings else ["no set_routing_layers found"])))

    check_chains(placed, targets["chains"], results)


# ==============================================================================
# Top checks
# ==============================================================================

def block_size(lef, name):
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro == name and len(words) >= 4 and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    raise ValueError(f"{lef} gives no size for {name}")


def check_top(build_dir, results):
    targets = TOP
    placed = read_def(build_dir / "place.def")
    dbu = placed["dbu"]
    die = placed["die"]

    # outline
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    target, tolerance = targets["aspect"]
    results.judge("outline", abs(width / height - target) <= tolerance * target,
                  f"{width:.2f} by {height:.2f} um, {width / height:.3f} to 1, target {target:.0f} to 1")

    # partitions: one row, one orientation, narrow channels
    master = targets["partition_master"]
    lef = build_dir.parent / master / f"{master}.lef"
    part_width, part_height = block_size(lef, master)
    parts = sorted(((unescape(n), c) for n, c in placed["components"].items() if c["master"] == master),
                   key=lambda item: item[1]["x"])
    results.judge("partition count", len(parts) == targets["partitions"],
                  f"{len(parts)} instances of {master}, target {targets['partitions']}")
    if not parts:
        return
    orients = {c["orient"] for _, c in parts}
    rows = {c["y"] for _, c in parts}
    results.judge("partition row", len(orients) == 1 and len(rows) == 1,
                  f"{', '.join(n for n, _ in parts)} in one row, orientation {', '.join(sorted(orients))}")
    channels = [(b["x"] - a["x"]) / dbu - part_width for (_, a), (_, b) in zip(parts, parts[1:])]
    results.judge("partition channels", all(0 <= c <= targets["channel_um"] for c in channels),
                  "widths " + ", ".join(f"{c:.2f}" for c in channels) + f" um, at most {targets['channel_um']:.0f} um")

    # profile SRAMs in the west column
    srams = [(unescape(n), c) for n, c in placed["components"].items() if c["master"].startswith("fakeram")]
    west = all(c["x"] < parts[0][1]["x"] for _, c in srams)
    results.judge("sram column", len(srams) == targets["sram_count"] and west,
                  f"{len(srams)} SRAMs, {'all' if west else 'not all'} west of {parts[0][0]}")

    # pin sides
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(name)
        side = next((edge for edge, pattern in targets["sides"] if re.match(pattern, plain)), None)
        if side is None:
            misplaced.append(f"{plain} has no side")
            continue
        if pin["x"] is None:
            misplaced.append(f"{plain} unplaced")
            continue
        at = {"south": pin["y"] - die[1], "north": die[3] - pin["y"],
              "west": pin["x"] - die[0], "east": die[2] - pin["x"]}[side]
        if at > 1.0 * dbu:
            misplaced.append(f"{plain} not on the {side} edge")
    results.judge("pin sides", not misplaced,
                  "every port on its interface's edge" if not misplaced else "; ".join(misplaced[:5]))

    clock = placed["pins"].get("clk")
    centre = (die[0] + die[2]) / 2
    offset = abs(clock["x"] - centre) / dbu if clock and clock["x"] is not None else float("inf")
    results.judge("clock pin", offset <= targets["clock_centre_um"],
                  f"{offset:.2f} um from the centre of the south edge")

    # routing layers: signals to M7, M8 and M9 for the grid alone
    limit = LAYERS.index(targets["top_layer"])
    high = sorted({layer for pin in placed["pins"].values() if not pin["special"]
                   for layer in pin["layers"] if LAYERS.index(layer) > limit})
    settings = []
    for script in targets["flow_scripts"]:
        for match in re.finditer(r"set_routing_layers\s+(.*)", Path(script).read_text()):
            for low, high_layer in re.findall(r"(M\d)-(M\d)", match.group(1)):
                settings.append((script, high_layer))
    over = [f"{script} routes to {layer}" for script, layer in settings if LAYERS.index(layer) > limit]
    grid = {"M8", "M9"} <= placed["special_layers"]
    results.judge("routing layers", not high and settings and not over and grid,
                  f"signal pins and set_routing_layers end at or below {targets['top_layer']}, M8 and M9 in the grid"
                  if not high and settings and not over and grid
                  else "; ".join(over + [f"{layer} pin" for layer in high] +
                                 ([] if settings else ["no set_routing_layers found"]) +
                                 ([] if grid else ["M8 or M9 missing from the grid"])))


# ==============================================================================
# Scan chains
# ==============================================================================

REPEATER = re.compile(r"^(BUF|HB|INV)")


def check_chains(placed, count, results):
    components = placed["components"]
    flops = {unescape(n) for n, c in components.items() if c["master"].startswith("SDF")}
    masters = {unescape(n): c["master"] for n, c in components.items()}
    qn_net = {}
    loads = defaultdict(list)
    output_net = {}
    port_net = {}
    for net, members in placed["nets"].items():
        for inst, pin in members:
            inst = unescape(inst)
            if inst == "PIN":
                port_net[unescape(pin)] = net
            elif pin == "QN":
                qn_net[inst] = net
            elif pin == "Y":
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))

    def reached(net):
        """Loads of a net and of the buffers and inverters that repeat it, and
        the nets on the way."""
        found, nets, frontier = [], {net}, [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if REPEATER.match(masters.get(inst, "")) and inst in output_net:
                        following.append(output_net[inst])
                    else:
                        found.append((inst, pin, current))
            if not following:
                break
            nets.update(following)
            frontier = following
        return found, nets

    chains = []
    faults = []
    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        if net is None:
            faults.append(f"scan_in[{index}] drives no net")
            continue
        chain = []
        seen = set()
        while net is not None:
            following = [inst for inst, pin, _ in reached(net)[0] if pin == "SI" and inst in flops]
            if len(following) != 1:
                if len(following) > 1:
                    faults.append(f"chain {index} forks after {chain[-1] if chain else 'scan_in'}")
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = qn_net.get(flop)
        gates = [inst for inst, pin, _ in reached(net)[0] if re.match(r"^AND2", masters.get(inst, ""))] if net else []
        ends = [output_net.get(gate) for gate in gates]
        port = port_net.get(f"scan_out[{index}]")
        if not any(end and port in reached(end)[1] for end in ends):
            faults.append(f"chain {index} does not reach scan_out[{index}] through its AND gate")
        if chain and "first_stage" in chain[-1]:
            faults.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        chains.append(chain)

    on_chains = set()
    for chain in chains:
        on_chains.update(chain)
    missing = flops - on_chains
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    lengths = [len(chain) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths " + ", ".join(str(n) for n in lengths))
    plain = [unescape(n) for n, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin, first {plain[0]}")
    results.judge("scan chains", not faults,
                  f"{count} chains of " + ", ".join(str(n) for n in lengths) + f" flops, {len(flops)} in all"
                  if not faults else "; ".join(faults[:4]))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, build_dir = sys.argv[1], Path(sys.argv[2])
    results = Results()
    try:
        if level == "fkns_part":
            check_partition(build_dir, results)
        elif level == "fkns":
            check_top(build_dir, results)
        else:
            results.judge("level", False, f"no targets for {level}")
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        results.judge("read", False, f"cannot judge: {error!r}")
    print(f"{results.failed} targets missed" if results.failed else "every target met")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
