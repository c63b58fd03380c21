#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_plan.py   Pin plan of a level, written and checked
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import sys
import traceback
from pathlib import Path

COLUMNS = ["kind", "name", "direction", "use", "layer", "x0", "y0", "x1", "y1", "x", "y", "orient", "status", "edge"]
EDGES = ["bottom", "right", "top", "left"]
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use, layer, shape, location, orient, status):
        self.name = name
        self.direction = direction
        self.use = use
        self.layer = layer
        self.shape = shape
        self.location = location
        self.orient = orient
        self.status = status
        self.edge = None

    def box(self):
        x, y = self.location
        x0, y0, x1, y1 = self.shape
        return (x + x0, y + y0, x + x1, y + y1)


class Layout:
    def __init__(self, design, units, die, core, pins, supplies=()):
        self.design = design
        self.units = units
        self.die = die
        self.core = core
        self.pins = pins
        self.supplies = list(supplies)
        for pin in pins.values():
            pin.edge = edge_of(pin.box(), die)

    def order(self):
        edges = {edge: [] for edge in EDGES}
        for pin in self.pins.values():
            x0, y0, x1, y1 = pin.box()
            along = x0 + x1 if pin.edge in ("bottom", "top") else y0 + y1
            edges.setdefault(pin.edge, []).append((along, pin.name))
        return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: {what} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Unreadable(f"{path}: {what} is empty")
    return text


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("bottom", y0 == die[1]), ("right", x1 == die[2]),
                                       ("top", y1 == die[3]), ("left", x0 == die[0])) if hit]
    if len(touching) != 1:
        return "inside" if not touching else "corner"
    return touching[0]


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not an integer") from None


# ==============================================================================
# Paths in the header
# ==============================================================================

# A file under the flow's installation is written as $FLOW_HOME/... and any
# other path as given, so that a run from a checkout with relative paths
# leaves no folder of one machine in the header.
FLOW_HOME_WORDS = ("$FLOW_HOME/", "${FLOW_HOME}/")


def readable(word):
    for prefix in FLOW_HOME_WORDS:
        if word.startswith(prefix):
            home = os.environ.get("FLOW_HOME", "")
            if not home:
                raise Unreadable(f"{word} names $FLOW_HOME, which is not set")
            return os.path.join(home, word[len(prefix):])
    return word


def written(word):
    for prefix in FLOW_HOME_WORDS:
        if word.startswith(prefix):
            return FLOW_HOME_WORDS[0] + word[len(prefix):]
    home = os.environ.get("FLOW_HOME", "")
    if home and os.path.isabs(word):
        path = os.path.normpath(word)
        for root in {os.path.normpath(home), os.path.realpath(home)}:
            if path.startswith(root.rstrip("/") + "/"):
                return FLOW_HOME_WORDS[0] + path[len(root.rstrip("/")) + 1:]
    return word


def quoted(word):
    if not word.startswith(FLOW_HOME_WORDS[0]):
        return shlex.quote(word)
    rest = word[len(FLOW_HOME_WORDS[0]):]
    if shlex.quote(rest) == rest:
        return word
    return '"' + FLOW_HOME_WORDS[0] + re.sub(r'(["\\$`])', r"\\\1", rest) + '"'


# ==============================================================================
# Sites
# ==============================================================================

def read_sites(paths):
    sites = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    if not sites:
        raise Unreadable(f"no SITE with a SIZE in {' '.join(map(str, paths))}")
    return sites


# ==============================================================================
# DEF
# ==============================================================================

def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, sites):
    text = read_text(path, "DEF")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    for found, what in ((design, "DESIGN"), (units, "UNITS"), (die, "two-corner DIEAREA")):
        if not found:
            raise Unreadable(f"{path}: no {what} line")
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    core = None
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        if site not in sites:
            raise Unreadable(f"{path}: row {name} is of site {site}, which no LEF given defines")
        if orient not in ("N", "S", "FN", "FS"):
            raise Unreadable(f"{path}: row {name} is turned {orient}")
        width, height = (round(size * units) for size in sites[site])
        x0, y0 = int(x), int(y)
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) + width
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) + height
        core = (x0, y0, x1, y1) if core is None else \
            (min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1))
    if core is None:
        raise Unreadable(f"{path}: no ROW lines")

    count, body = section(text, "PINS", path)
    pins, supplies = {}, []
    entries = [entry.strip() for entry in re.split(r";\s*$", body, flags=re.M) if entry.strip()]
    if len(entries) != count:
        raise Unreadable(f"{path}: PINS says {count} pins, {len(entries)} found")
    for entry in entries:
        name = re.match(r"^-\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"{path}: unparsed pin '{entry[:60]}'")
        name = name.group(1)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        use = use.group(1) if use else "SIGNAL"
        if use in SUPPLY_USES or re.search(r"\+\s*SPECIAL\b", entry):
            supplies.append(name)
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not direction or len(shapes) != 1 or len(places) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} places, "
                             "one of each is expected with a direction")
        layer, *shape = shapes[0]
        status, x, y, orient = places[0]
        pins[name] = Pin(name, direction.group(1), use, layer, tuple(int(value) for value in shape),
                         (int(x), int(y)), orient, status)
    if not pins:
        raise Unreadable(f"{path}: no signal pins")
    return Layout(design.group(1), units, die, core, pins, supplies)


# ==============================================================================
# LEF view
# ==============================================================================

def read_view(path, design):
    text = read_text(path, "LEF view")
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no DATABASE MICRONS line")
    units = int(units.group(1))
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\b", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {design} has no SIZE")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise Unreadable(f"{path}: MACRO {design} has its ORIGIN off (0, 0)")
    die = (0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))

    pins, supplies = {}, []
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        use = use.group(1) if use else "SIGNAL"
        if use in SUPPLY_USES:
            supplies.append(name)
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for keyword, rest in re.findall(r"^\s*(LAYER|RECT|POLYGON|VIA)\b([^;]*);", pin_body, re.M):
            if keyword == "LAYER":
                layer = rest.split()[0]
            elif keyword == "RECT":
                corners = [round(float(value) * units) for value in rest.split() if value != "MASK"]
                shapes.append((layer, tuple(corners[-4:])))
            else:
                raise Unreadable(f"{path}: pin {name} has a {keyword}")
        if not direction or len(shapes) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes, one is expected with a direction")
        layer, (x0, y0, x1, y1) = shapes[0]
        pins[name] = Pin(name, direction.group(1), use, layer, (x0, y0, x1, y1), (0, 0), "N", None)
    if not pins:
        raise Unreadable(f"{path}: MACRO {design} has no signal pins")
    return Layout(design, units, die, None, pins, supplies)


# ==============================================================================
# Plan
# ==============================================================================

def write_plan(layout, path, command, release, commit, source):
    lines = [
        f"# Pin plan of {layout.design}, generated by scripts/pin_plan.py; edit no line by hand",
        f"# Command: {command}",
        f"# Source: final layout of release {release} (commit {commit}), {source}",
        f"# Signal pins only. The supply pins ({', '.join(sorted(layout.supplies))}) come from the power grid."
        if layout.supplies else "# Signal pins only. The layout holds no supply pins.",
        "# Distances in DEF units; a pin's box is its shape moved to its location.",
        "#" + "\t".join(COLUMNS),
        f"units\t{layout.units}",
        "die\t\t\t\t\t" + "\t".join(map(str, layout.die)),
        "core\t\t\t\t\t" + "\t".join(map(str, layout.core)),
    ]
    for pin in sorted(layout.pins.values(), key=lambda pin: (EDGES.index(pin.edge) if pin.edge in EDGES else 9,
                                                             pin.box()[0] + pin.box()[1], pin.name)):
        lines.append("\t".join(["pin", pin.name, pin.direction, pin.use, pin.layer, *map(str, pin.shape),
                                *map(str, pin.location), pin.orient, pin.status, pin.edge]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_plan(path):
    text = read_text(path, "pin plan")
    design = re.search(r"^# Pin plan of (\S+),", text, re.M)
    if not design:
        raise Unreadable(f"{path}: no title line")
    units = die = core = None
    pins, edges = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "units" and len(fields) == 2:
            units = integer(fields[1], where)
        elif fields[0] in ("die", "core") and len(fields) == 9:
            box = tuple(integer(value, where) for value in fields[5:9])
            if fields[0] == "die":
                die = box
            else:
                core = box
        elif fields[0] == "pin" and len(fields) == len(COLUMNS):
            _, name, direction, use, layer, *numbers, orient, status, edge = fields
            numbers = [integer(value, where) for value in numbers]
            if name in pins:
                raise Unreadable(f"{where}: pin {name} is planned twice")
            pins[name] = Pin(name, direction, use, layer, tuple(numbers[:4]), tuple(numbers[4:]), orient, status)
            edges[name] = edge
        else:
            raise Unreadable(f"{where}: unparsed line '{line[:60]}'")
    for value, what in ((units, "units"), (die, "die"), (core, "core")):
        if value is None:
            raise Unreadable(f"{path}: no {what} line")
    layout = Layout(design.group(1), units, die, core, pins)
    for pin in pins.values():
        if pin.edge != edges[pin.name]:
            raise Unreadable(f"{path}: pin {pin.name} is planned on the {edges[pin.name]} edge and lies on the "
                             f"{pin.edge} one")
    return layout


# ==============================================================================
# Start layout for the frozen check
# ==============================================================================

def write_start(plan, cells_path, sites, site, path):
    """The plan's die and pins, two rows that span the plan's core, and the
    cells of the same design's floorplan."""
    text = read_text(cells_path, "floorplan DEF")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != plan.design:
        raise Unreadable(f"{cells_path}: DESIGN is not {plan.design}")
    components = re.search(r"^COMPONENTS\s+\d+\s*;.*?^END\s+COMPONENTS\s*$", text, re.M | re.S)
    if not components:
        raise Unreadable(f"{cells_path}: no COMPONENTS section")
    if site not in sites:
        raise Unreadable(f"site {site} is in no LEF given")
    width, height = (round(size * plan.units) for size in sites[site])
    x0, y0, x1, y1 = plan.core
    if (x1 - x0) % width or y1 - y0 < 2 * height:
        raise Unreadable(f"the plan's core {plan.core} is no whole number of {site} sites")

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {plan.design} ;",
        f"UNITS DISTANCE MICRONS {plan.units} ;",
        "DIEAREA ( {} {} ) ( {} {} ) ;".format(*plan.die),
        f"ROW CORE_SOUTH {site} {x0} {y0} N DO {(x1 - x0) // width} BY 1 STEP {width} 0 ;",
        f"ROW CORE_NORTH {site} {x0} {y1 - height} N DO {(x1 - x0) // width} BY 1 STEP {width} 0 ;",
        components.group(0),
        f"PINS {len(plan.pins)} ;",
    ]
    for pin in sorted(plan.pins.values(), key=lambda pin: pin.name):
        lines += [
            f"    - {pin.name} + NET {pin.name} + DIRECTION {pin.direction} + USE {pin.use}",
            "      + PORT",
            "        + LAYER {} ( {} {} ) ( {} {} )".format(pin.layer, *pin.shape),
            "        + {} ( {} {} ) {} ;".format(pin.status, *pin.location, pin.orient),
        ]
    lines += ["END PINS", "END DESIGN"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# ==============================================================================
# Comparison
# ==============================================================================

def compare(plan, layout, label, with_status):
    faults = []
    if layout.units != plan.units:
        faults.append(f"{label}: {layout.units} DEF units a micron, the plan {plan.units}")
        return faults
    if layout.die != plan.die:
        faults.append(f"{label}: die {layout.die}, planned {plan.die}")
    if layout.core is not None and layout.core != plan.core:
        faults.append(f"{label}: core {layout.core}, planned {plan.core}")

    missing = sorted(set(plan.pins) - set(layout.pins))
    extra = sorted(set(layout.pins) - set(plan.pins))
    if missing:
        faults.append(f"{label}: {len(missing)} planned pins missing: {' '.join(missing[:8])}")
    if extra:
        faults.append(f"{label}: {len(extra)} pins not in the plan: {' '.join(extra[:8])}")

    for name in sorted(set(plan.pins) & set(layout.pins)):
        want, got = plan.pins[name], layout.pins[name]
        fields = [("direction", want.direction, got.direction), ("use", want.use, got.use),
                  ("layer", want.layer, got.layer), ("box", want.box(), got.box())]
        if with_status:
            fields.append(("status", want.status, got.status))
        for field, planned, found in fields:
            if planned != found:
                faults.append(f"{label}: pin {name} {field} {found}, planned {planned}")

    planned_order, found_order = plan.order(), layout.order()
    for edge in sorted(set(planned_order) | set(found_order), key=lambda edge: (edge not in EDGES, edge)):
        want = [name for name in planned_order.get(edge, []) if name in layout.pins]
        got = [name for name in found_order.get(edge, []) if name in plan.pins]
        if want != got:
            index = next((index for index, (a, b) in enumerate(zip(want, got)) if a != b), min(len(want), len(got)))
            faults.append(f"{label}: order on the {edge} edge differs at position {index + 1}: "
                          f"{' '.join(got[index:index + 3]) or 'nothing'}, planned "
                          f"{' '.join(want[index:index + 3]) or 'nothing'}")
    return faults


def counts(layout):
    order = layout.order()
    return ", ".join(f"{len(order[edge])} {edge}" for edge in EDGES if order.get(edge))


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)

    generate = modes.add_parser("generate", help="plan from a released final layout")
    generate.add_argument("def_file", help="final DEF of the release")
    generate.add_argument("--lef", nargs="+", required=True, help="LEFs that define the rows' sites")
    generate.add_argument("--release", required=True)
    generate.add_argument("--commit", required=True)
    generate.add_argument("--out", required=True)

    start = modes.add_parser("start", help="start layout of the frozen check")
    start.add_argument("plan")
    start.add_argument("--cells", required=True, help="floorplan DEF of the same design")
    start.add_argument("--lef", nargs="+", required=True, help="LEFs that define the rows' sites")
    start.add_argument("--site", default="asap7sc7p5t")
    start.add_argument("--out", required=True)

    check = modes.add_parser("check", help="layouts and views against the plan")
    check.add_argument("plan")
    check.add_argument("--def", dest="defs", nargs="*", default=[], help="layouts of the level")
    check.add_argument("--view", nargs="*", default=[], help="LEF views of the level")
    check.add_argument("--lef", nargs="+", required=True, help="LEFs that define the rows' sites")
    args = parser.parse_args()

    try:
        if args.mode == "generate":
            paths = {args.def_file, *args.lef}
            layout = read_def(readable(args.def_file), read_sites([readable(path) for path in args.lef]))
            stray = [pin.name for pin in layout.pins.values() if pin.edge not in EDGES]
            if stray:
                raise Unreadable(f"{args.def_file}: pins off the die's edges: {' '.join(stray[:8])}")
            words = [written(word) if word in paths else word for word in sys.argv[1:]]
            command = " ".join(quoted(word) for word in ["python3", "scripts/pin_plan.py", *words])
            write_plan(layout, args.out, command, args.release, args.commit, written(args.def_file))
            print(f"pin plan of {layout.design}: {len(layout.pins)} signal pins ({counts(layout)}), "
                  f"supply pins left out: {' '.join(sorted(layout.supplies)) or 'none'}; written to {args.out}")
            return

        plan = read_plan(args.plan)
        if args.mode == "start":
            write_start(plan, args.cells, read_sites(args.lef), args.site, args.out)
            print(f"start layout of {plan.design}: {len(plan.pins)} planned pins; written to {args.out}")
            return

        if not args.defs and not args.view:
            raise Unreadable("nothing to check: give --def or --view")
        sites = read_sites(args.lef)
        faults = []
        for path in args.defs:
            layout = read_def(path, sites)
            if layout.design != plan.design:
                raise Unreadable(f"{path}: DESIGN is {layout.design}, the plan is of {plan.design}")
            faults += compare(plan, layout, path, with_status=True)
            print(f"{path}: {len(layout.pins)} signal pins ({counts(layout)}), "
                  f"supply pins {' '.join(sorted(layout.supplies)) or 'none'}")
        for path in args.view:
            view = read_view(path, plan.design)
            faults += compare(plan, view, path, with_status=False)
            print(f"{path}: {len(view.pins)} signal pins ({counts(view)}), "
                  f"supply pins {' '.join(sorted(view.supplies)) or 'none'}")
    except Unreadable as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    checked = len(args.defs) + len(args.view)
    if faults:
        print(f"FAIL: {plan.design}: {len(faults)} differences from {args.plan} in {checked} files")
        sys.exit(1)
    print(f"PASS: {plan.design}: pins, order on each edge and outline as in {args.plan} in {checked} files")


if __name__ == "__main__":
    main()
