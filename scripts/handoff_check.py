#!/usr/bin/env python3
# Hand-off views against the layout

import argparse
import csv
import re
import sys
from pathlib import Path

NAME = "check-handoff"
TOPMETAL2 = 134


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Faults:
    def __init__(self):
        self.items = []

    def add(self, kind, text):
        self.items.append((kind, text))
        if sum(1 for item in self.items if item[0] == kind) <= 5:
            say(f"fault: {kind}: {text}")


# Ports of the netlist
def netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, name.strip(), msb, lsb))
    return ports


def write_wrapper(options):
    ports = netlist_ports(options.netlist, options.module)
    if not ports:
        say(f"FAIL, no ports found in {options.netlist}")
        return 1
    lines = [f"module handoff_model ({', '.join(name for _, name, _, _ in ports)});"]
    for direction, name, msb, lsb in ports:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
    lines += [f"  {options.module} u_block (\n    {connections});", "endmodule", ""]
    Path(options.out).write_text("\n".join(lines))
    say(f"wrapper of {len(ports)} ports in {options.out}")
    return 0


# Pins of the layout
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = set()
        for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = orient_box(int(x1), int(y1), int(x2), int(y2), orient)
                shapes.add((layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        pins[name] = shapes
    return units, die, pins


def orient_box(x1, y1, x2, y2, orient):
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
             "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    (a, b), (c, d) = turns(x1, y1), turns(x2, y2)
    return min(a, c), min(b, d), max(a, c), max(b, d)


# Pins of the abstract
def read_lef(path, units):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    to_db = lambda value: int(round(float(value) * units))
    ox, oy = (to_db(origin.group(1)), to_db(origin.group(2))) if origin else (0, 0)
    outline = [ox, oy, ox + to_db(size.group(1)), oy + to_db(size.group(2))] if size else None
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[name] = layer_rects(pin, to_db, ox, oy)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = layer_rects(obstruction.group(1), to_db, ox, oy) if obstruction else set()
    return macro.group(1), outline, pins, blocked


def layer_rects(text, to_db, ox, oy):
    shapes = set()
    layer = None
    for line in text.splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            x1, y1, x2, y2 = (to_db(value) for value in fields[-4:])
            shapes.add((layer, x1 + ox, y1 + oy, x2 + ox, y2 + oy))
    return shapes


def edge(shape, die):
    _, x1, y1, x2, y2 = shape
    sides = [side for side, touch in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                      ("south", y1 == die[1]), ("north", y2 == die[3])) if touch]
    return "+".join(sides) or "inside"


def check_pins(options, faults):
    units, die, layout_pins = read_def(options.def_file)
    macro, outline, abstract_pins, blocked = read_lef(options.lef, units)
    say(f"layout {options.def_file}: die {die[2] / units:.2f} x {die[3] / units:.2f} um, {len(layout_pins)} pins")
    say(f"abstract {options.lef}: macro {macro}, {len(abstract_pins)} pins")

    # Compare the outline with the die
    if outline != die:
        faults.add("outline", f"abstract outline {outline} is not the die {die}")

    # Compare every pin
    for name in sorted(set(layout_pins) | set(abstract_pins)):
        if name not in abstract_pins:
            faults.add("pin", f"{name} is in the layout but not in the abstract")
            continue
        if name not in layout_pins:
            faults.add("pin", f"{name} is in the abstract but not in the layout")
            continue
        layout, abstract = layout_pins[name], abstract_pins[name]
        if layout == abstract:
            continue
        if {shape[0] for shape in layout} != {shape[0] for shape in abstract}:
            faults.add("pin layer", f"{name} on {sorted({s[0] for s in abstract})} in the abstract, "
                       f"{sorted({s[0] for s in layout})} in the layout")
        elif {edge(shape, die) for shape in layout} != {edge(shape, die) for shape in abstract}:
            faults.add("pin edge", f"{name} on the {sorted({edge(s, die) for s in abstract})} edge in the abstract, "
                       f"{sorted({edge(s, die) for s in layout})} in the layout")
        else:
            faults.add("pin box", f"{name}: {len(abstract - layout)} of {len(abstract)} abstract shapes differ "
                       f"from the layout, such as {sorted(abstract - layout)[:1]} against {sorted(layout - abstract)[:1]}")
    matched = len(set(layout_pins) & set(abstract_pins))
    say(f"{matched} pins in both, compared by name, layer, edge and box")

    # Find TopMetal2 in the abstract
    top_shapes = [shape for pin in abstract_pins.values() for shape in pin if shape[0] == "TopMetal2"]
    top_shapes += [shape for shape in blocked if shape[0] == "TopMetal2"]
    if top_shapes:
        faults.add("TopMetal2", f"the abstract has {len(top_shapes)} TopMetal2 shapes")
    supply = {name: len([shape for shape in abstract_pins.get(name, ()) if shape[0] == "TopMetal1"])
              for name in ("VDD", "VSS")}
    say(f"abstract supply pins: {supply['VDD']} VDD and {supply['VSS']} VSS shapes on TopMetal1, "
        f"obstructions on {', '.join(sorted({shape[0] for shape in blocked}))}")
    if not supply["VDD"] or not supply["VSS"]:
        faults.add("supply", "the abstract has no TopMetal1 supply pin for VDD or VSS")


def check_gds(options, faults):
    import klayout.db as db

    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.add("GDS", f"{options.gds} has {len(tops)} top cells")
        return
    top = tops[0]
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            found += 1
            iterator.next()
    say(f"GDS {options.gds}: top cell {top.name}, {found} TopMetal2 shapes (layer {TOPMETAL2}, every datatype)")
    if found:
        faults.add("TopMetal2", f"the GDS has {found} TopMetal2 shapes")
    if options.top_cell and top.name != options.top_cell:
        faults.add("GDS", f"top cell {top.name}, not {options.top_cell}")

    # Count the lanes
    lanes = sum(1 for instance in top.each_inst() if instance.cell.name == options.lane_cell)
    placed = len(re.findall(rf"^\s*-\s+\S+\s+{re.escape(options.lane_cell)}\s", Path(options.def_file).read_text(), re.M))
    lane = layout.cell(options.lane_cell)
    filled = lane is not None and not lane.bbox().empty() and lane.child_cells() > 0
    say(f"GDS: {lanes} {options.lane_cell} instances, {placed} in the layout, "
        f"lane cell {'with' if filled else 'without'} its layout")
    if lanes != placed or not placed:
        faults.add("GDS", f"{lanes} {options.lane_cell} instances in the GDS, {placed} in the layout")
    if not filled:
        faults.add("GDS", f"the GDS holds no layout of {options.lane_cell}")


def check_copies(options, faults):
    import filecmp

    for copy, original in options.copy or []:
        if not Path(copy).is_file() or not Path(original).is_file():
            faults.add("copy", f"{copy} or {original} is missing")
        elif not filecmp.cmp(copy, original, shallow=False):
            faults.add("copy", f"{copy} differs from {original}")
    say(f"{len(options.copy or [])} netlist and parasitics copies compared with the layout's")


def check_clock_trees(options, faults):
    from liberty_modes import parse, pins

    for path in options.liberty:
        _, library = parse(path)
        cells = library.groups("cell")
        if len(cells) != 1:
            faults.add("view", f"{path} holds {len(cells)} cells")
            continue
        found = {}
        for name, pin in pins(cells[0]).items():
            for timing in pin.groups("timing"):
                kind = timing.attribute("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    table = timing.groups("cell_rise")[0]
                    values = next(item for item in table.items if "values" in item)
                    found.setdefault(name, {})[kind[:3]] = float(re.search(r"-?[\d.]+", values.split("(", 1)[1]).group())
        for clock in options.clocks:
            if set(found.get(clock, {})) != {"min", "max"}:
                faults.add("clock tree", f"{path} gives no insertion delay of {clock}")
                continue
            say(f"{library.name()}: {clock} insertion {found[clock]['min']:.3f} to {found[clock]['max']:.3f} ns")


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as lines:
            for row in csv.reader(lines, delimiter="\t"):
                if len(row) != 6:
                    raise ValueError(f"{path}: line of {len(row)} fields")
                mode, corner, port, clock, kind, value = row
                figures[(mode, corner, port, clock, kind)] = float(value)
    return figures


def check_timing(options, faults):
    flat = read_figures(options.flat)
    model = read_figures(options.model)
    tolerance = options.tolerance_ps / 1000
    means = {key: value for key, value in flat.items() if key[4] == "mean"}
    for key in sorted(means):
        say(f"{key[0]} {key[1]}: {key[2]} mean arrival {means[key]:.3f} ns")
    worst = {}
    for key in sorted(set(flat) | set(model)):
        mode, corner, port, clock, kind = key
        if kind == "mean" or kind.endswith("_slack"):
            continue
        if key not in model:
            faults.add("arc", f"{mode} {corner}: {port} has a {kind} path from {clock} in the block, none in the view")
            continue
        if key not in flat:
            faults.add("arc", f"{mode} {corner}: {port} has a {kind} arc from {clock} in the view, no path in the block")
            continue
        gap = model[key] - flat[key]
        group = (mode, corner, kind)
        if group not in worst or abs(gap) > abs(worst[group][0]):
            worst[group] = (gap, port)
        if abs(gap) > tolerance:
            faults.add("timing", f"{mode} {corner}: {port} {kind} from {clock} is {model[key]:.3f} ns in the view, "
                       f"{flat[key]:.3f} ns in the block")
    for corner in options.corners:
        for mode in options.modes:
            if not any(key[0] == mode and key[1] == corner and key[4] in ("setup", "hold") for key in flat):
                faults.add("timing", f"no figure of mode {mode} at the {corner} corner")
    for (mode, corner, kind), (gap, port) in sorted(worst.items()):
        count = sum(1 for key in flat if key[:2] == (mode, corner) and key[4] == kind)
        say(f"{mode} {corner} {kind}: {count} ports, largest gap {gap * 1000:+.1f} ps at {port}")


# Numbered constraints
def check_constraints(options, faults):
    for path in options.sdc:
        name = Path(path).name
        found = re.fullmatch(r"ullapool_sst\.(\w+)\.(\w+)\.sdc", name)
        if not found:
            faults.add("constraints", f"{name} is not named MODE.CORNER")
            continue
        mode, corner = found.groups()
        lines = Path(path).read_text().splitlines()
        if len(lines) < 2 or not lines[0].startswith("#") or f", {corner} corner," not in lines[0]:
            faults.add("constraints", f"{path} was written for another corner: {lines[0] if lines else 'empty'}")
        if len(lines) < 2 or not lines[1].startswith(f"# Generated by scripts/handoff_sdc.tcl from sdc/ullapool_sst.{mode}.sdc"):
            faults.add("constraints", f"{path} does not say that scripts/handoff_sdc.tcl generated it from the {mode} mode")
        for number, line in enumerate(lines, 1):
            text = "" if line.lstrip().startswith("#") else line
            if re.match(r"\s*source\b", text) or "at_mean_arrival" in text or "-reference_pin" in text:
                faults.add("constraints", f"{path} line {number} leans on the sign-off helper: {line.strip()}")
            if re.search(r"(^|[\s\"{\[])/[A-Za-z]", line):
                faults.add("constraints", f"{path} line {number} names an absolute path: {line.strip()}")
    say(f"{len(options.sdc)} numbered constraint files read")


def check_table(options, faults):
    with open(options.budgets) as lines:
        rows = list(csv.DictReader(lines, delimiter="\t"))
    needed = {"mode", "corner", "port", "direction", "clock", "reference_pin", "early_ns", "late_ns", "budget_max_ns",
              "budget_min_ns", "credit_max_ns", "credit_min_ns", "delay_max_ns", "delay_min_ns"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"{options.budgets} lacks the columns {sorted(needed - set(rows[0] if rows else {}))}")
    runs = {}
    for row in rows:
        runs[(row["mode"], row["corner"])] = runs.get((row["mode"], row["corner"]), 0) + 1
        early, late = float(row["early_ns"]), float(row["late_ns"])
        for side in ("max", "min"):
            if row[f"delay_{side}_ns"] == "-":
                continue
            credit = 0.0 if row[f"credit_{side}_ns"] == "-" else float(row[f"credit_{side}_ns"])
            eased = credit if side == "max" else -credit
            if row["direction"] == "input":
                arrival = late if side == "max" else early
                delay = float(row[f"budget_{side}_ns"]) + arrival - eased
            else:
                arrival = early if side == "max" else late
                delay = float(row[f"budget_{side}_ns"]) - arrival - eased
            if abs(delay - float(row[f"delay_{side}_ns"])) > 0.0002:
                faults.add("table", f"{row['mode']} {row['corner']}: {row['port']} -{side} is {row[f'delay_{side}_ns']} ns, "
                           f"its terms give {delay:.4f} ns")
    for corner in options.corners:
        for mode in options.modes:
            if (mode, corner) not in runs:
                faults.add("table", f"{options.budgets} has no row of mode {mode} at the {corner} corner")
    say(f"budget table {options.budgets}: {len(rows)} rows, each delay equal to its terms")


def check_budgets(options, faults):
    signoff = {key: value for key, value in read_figures(options.signoff).items() if key[4].endswith("_slack")}
    numbered = {key: value for key, value in read_figures(options.numbered).items() if key[4].endswith("_slack")}
    tolerance = options.tolerance_ps / 1000
    for corner in options.corners:
        for mode in options.modes:
            keys = sorted(key for key in set(signoff) | set(numbered) if key[:2] == (mode, corner))
            if not keys:
                faults.add("budget", f"{mode} {corner}: no port slack")
                continue
            missing = [key for key in keys if key not in signoff or key not in numbered]
            for key in missing[:5]:
                side = "sign-off" if key not in signoff else "numbered"
                say(f"{mode} {corner}: {key[2]} {key[4].replace('_', ' ')} from {key[3]} is missing under the {side} constraints")
            if missing:
                faults.add("port", f"{mode} {corner}: {len(missing)} port slacks are timed under one set of constraints only")
            gaps = sorted(((numbered[key] - signoff[key], key) for key in keys if key in signoff and key in numbered),
                          key=lambda item: -abs(item[0]))
            if not gaps:
                continue
            worst, key = gaps[0]
            say(f"{mode} {corner} numbered against sign-off: {len(gaps)} port slacks, "
                f"largest gap {worst * 1000:+.1f} ps at {key[2]} {key[4].replace('_', ' ')}")
            off = [item for item in gaps if abs(item[0]) > tolerance]
            for _, item in off[:3]:
                say(f"{mode} {corner}: {item[2]} {item[4].replace('_', ' ')} from {item[3]} is {numbered[item]:.3f} ns "
                    f"numbered, {signoff[item]:.3f} ns under sign-off")
            if off:
                faults.add("budget", f"{mode} {corner}: {len(off)} of {len(gaps)} port slacks differ from sign-off by more "
                           f"than {options.tolerance_ps:g} ps, the largest by {worst * 1000:+.1f} ps at {key[2]}")


def check_views(options):
    faults = Faults()
    inputs = [options.lef, options.def_file, options.gds, options.budgets] + options.liberty + options.flat + options.model
    for path in inputs + options.signoff + options.numbered + options.sdc:
        if not Path(path).is_file():
            say(f"FAIL, missing input {path}")
            return 1
    try:
        check_pins(options, faults)
        check_gds(options, faults)
        check_copies(options, faults)
        check_clock_trees(options, faults)
        check_timing(options, faults)
        check_constraints(options, faults)
        check_table(options, faults)
        check_budgets(options, faults)
    except (ValueError, OSError, RuntimeError, StopIteration, IndexError) as error:
        say(f"FAIL, cannot read the views: {error}")
        return 1
    if faults.items:
        kinds = {}
        for kind, _ in faults.items:
            kinds[kind] = kinds.get(kind, 0) + 1
        say("FAIL, " + ", ".join(f"{count} {kind} faults" for kind, count in kinds.items()))
        return 1
    say(f"PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, "
        f"within {options.tolerance_ps:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that holds the block as one cell")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", default="ullapool_sst")
    wrapper.add_argument("--out", required=True)
    views = commands.add_parser("views", help="compare the views with the layout")
    views.add_argument("--lef", required=True)
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("--gds", required=True)
    views.add_argument("--top-cell", default="ullapool_sst")
    views.add_argument("--lane-cell", default="sst_lane")
    views.add_argument("--copy", nargs=2, action="append", metavar=("HANDOFF", "LAYOUT"))
    views.add_argument("--liberty", nargs="+", required=True, help="timing views, one a corner")
    views.add_argument("--clocks", nargs="+", default=["core_clk", "net_clk", "scan_clk"])
    views.add_argument("--flat", nargs="+", required=True, help="figures of the block, flat")
    views.add_argument("--model", nargs="+", required=True, help="figures of the timing views")
    views.add_argument("--signoff", nargs="+", required=True, help="port slacks of the block under the sign-off constraints")
    views.add_argument("--numbered", nargs="+", required=True, help="port slacks of the block under the numbered constraints")
    views.add_argument("--sdc", nargs="+", required=True, help="numbered constraints, one a mode and corner")
    views.add_argument("--budgets", required=True, help="table of the numbered budgets")
    views.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    views.add_argument("--modes", nargs="+", default=["func", "shift"])
    views.add_argument("--tolerance-ps", type=float, required=True)
    options = parser.parse_args()
    if options.command == "wrapper":
        return write_wrapper(options)
    return check_views(options)


if __name__ == "__main__":
    sys.exit(main())
