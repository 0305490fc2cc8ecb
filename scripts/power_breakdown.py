#!/usr/bin/env python3
# Power breakdown by group

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_liberty_pins, read_verilog

NAME = "power-breakdown"
HOLD_NAME = re.compile(r"^(hold|sync_hold|shift_delay)\d+$")
UNIT_NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\.")
OWN = "(own logic)"

# Rows of the table in print order
# Rows in SHARED split the power of instances counted on another row.
SECTIONS = (
    ("Clock network", ("trunk", "tree buffers, top", "tree buffers, lanes", "clock gates", "register clock pins")),
    ("Registers", ("register data",)),
    ("Combinational logic, top", ()),
    ("Combinational logic, lanes (four copies)", ()),
    ("Other cells", ("hold delay cells, top", "hold delay cells, lanes", "spare cells", "antenna diodes")),
    ("Macros", ("read port (A)", "write port (B)", "macro leakage")),
)
SHARED = {"register clock pins", "write port (B)", "macro leakage"}
OPTIONAL = {"antenna diodes"}


class BreakdownError(Exception):
    pass


def shown(value, digits):
    """Round for print, so that a tiny negative figure reads as zero."""
    return round(value, digits) + 0.0


def spare_pattern(path):
    """Return a regular expression for the spare cells' names, from the members of the flow's clusters."""
    match = re.search(r"set ::spare_members \{(.*?)\n\}", Path(path).read_text(), re.S)
    if not match:
        raise BreakdownError(f"no spare_members list in {path}")
    suffixes = re.findall(r"^\s*(\w+)\s+\w+\s+\{", match.group(1), re.M)
    if not suffixes:
        raise BreakdownError(f"no members in the spare_members list of {path}")
    return re.compile(r"^spare_\S+?_(%s|tie(lo|hi)_\d+)$" % "|".join(map(re.escape, suffixes)))


def trunk_pattern(path):
    """Return the regular expression of proc trunk_cells in the top's clock tree script."""
    match = re.search(r"proc trunk_cells \{\}.*?regexp \{(.*?)\} \[\$inst getName\]", Path(path).read_text(), re.S)
    if not match:
        raise BreakdownError(f"no regexp in proc trunk_cells of {path}")
    return re.compile(match.group(1))


def pin_direction(library, pin):
    if pin in library:
        return library[pin][0]
    base = pin.split("[")[0]
    for name, (direction, _) in library.items():
        if name.split("[")[0] == base:
            return direction
    return "input"


def module_units(module, modules, liberty, kinds, spares):
    """Return {instance: unit} for the leaf cells of one module.

    A cell whose name carries no unit takes the unit of the registers, macros and named cells that its output
    reaches through other such cells, the unit with the most of them. A cell that reaches none takes the unit
    of those that reach it, and a cell that has neither belongs to the module's own logic.
    """
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.assigns:
        left, right = find(left), find(right)
        if left != right:
            parent[left] = right

    # Collect drivers and loads of every net
    names = []
    drivers, loads = {}, {}
    outputs, inputs = {}, {}
    for cell, name, pins in module.instances:
        if cell in modules:
            continue
        if cell not in liberty:
            raise BreakdownError(f"cell {cell} of {name} is in no Liberty file")
        names.append(name)
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("const:"):
                    continue
                net = find(net)
                if pin_direction(liberty[cell], pin) == "output":
                    drivers.setdefault(net, []).append(name)
                    outputs.setdefault(name, set()).add(net)
                else:
                    loads.setdefault(net, []).append(name)
                    inputs.setdefault(name, set()).add(net)

    # Name the anchors
    units = {}
    for name in names:
        if spares.match(name):
            continue
        match = UNIT_NAME.match(name)
        if match:
            units[name] = match.group(1)
        elif kinds.get(name, "-") != "-" and "clock" not in kinds[name].split(","):
            units[name] = OWN
    free = [name for name in names if name not in units and not spares.match(name)]
    free_set = set(free)

    def spread(edges):
        """Return {cell: set of anchors} reached along edges, in topological order over the free cells."""
        pending = {name: 0 for name in free}
        for name in free:
            for other in edges[name]:
                if other in free_set:
                    pending[other] += 1
        ready = [name for name in free if pending[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for other in edges[name]:
                if other in free_set:
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        reached = {}
        for name in reversed(order):
            found = set()
            for other in edges[name]:
                if other in units:
                    found.add(other)
                elif other in reached:
                    found |= reached[other]
            reached[name] = found
        return reached

    forward = {name: {other for net in outputs.get(name, ()) for other in loads.get(net, ())} for name in free}
    backward = {name: {other for net in inputs.get(name, ()) for other in drivers.get(net, ())} for name in free}
    ahead = spread(forward)
    behind = spread(backward)

    def pick(anchors):
        counts = Counter(units[anchor] for anchor in anchors)
        return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]

    result = {name: unit for name, unit in units.items()}
    for name in free:
        if ahead.get(name):
            result[name] = pick(ahead[name])
        elif behind.get(name):
            result[name] = pick(behind[name])
        else:
            result[name] = OWN
    return result


def read_table(path, run):
    """Return (report groups, {instance: (master, kinds, before, after)}) of one run's instance table."""
    report = {}
    instances = {}
    count = None
    problems = []
    if not Path(path).is_file():
        raise BreakdownError(f"missing instance table {path}, so the {run} run did not finish")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "run" and len(fields) == 2:
                if fields[1] != run:
                    problems.append(f"{path} holds run {fields[1]}, not {run}")
            elif fields[0] == "report" and len(fields) == 6:
                report[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == "instance" and len(fields) == 10 and count is None:
                if fields[1] in instances:
                    problems.append(f"{path} line {number}: {fields[1]} listed twice")
                values = [float(value) for value in fields[4:]]
                instances[fields[1]] = (fields[2], set(fields[3].split(",")), values[:3], values[3:])
            elif fields[0] == "end" and len(fields) == 2 and count is None:
                count = int(fields[1])
            else:
                problems.append(f"{path} line {number} is unparsed: {line[:80]}")
        except ValueError:
            problems.append(f"{path} line {number} is unparsed: {line[:80]}")
    if count is None:
        problems.append(f"{path} has no end line, so it was cut short")
    elif count != len(instances):
        problems.append(f"{path} lists {len(instances)} instances, its end line {count}")
    for group in ("Total", "Macro"):
        if group not in report:
            problems.append(f"{path} has no report_power figure {group}")
    if problems:
        raise BreakdownError("; ".join(problems[:5]) + (f"; {len(problems) - 5} more" if len(problems) > 5 else ""))
    return report, instances


class Row:
    def __init__(self):
        self.count = 0
        self.power = [0.0, 0.0, 0.0]

    def add(self, values, count=1):
        self.count += count
        for index, value in enumerate(values):
            self.power[index] += value

    @property
    def total(self):
        return sum(self.power)


def breakdown(instances, units, spares, trunk, problems):
    """Return {(section, row): Row}, and registers and lane copies by unit."""
    rows = {}
    registers = {}
    copies = {}

    def add(section, row, values, count=1):
        rows.setdefault((section, row), Row()).add(values, count)

    moved = 0
    for name, (master, kinds, before, after) in instances.items():
        copy, _, local = name.rpartition("/")
        level = "lanes" if copy else "top"
        clock = "clock" in kinds
        if spares.match(local):
            add("Other cells", "spare cells", before)
            continue
        if "macro" in kinds:
            read = after[0] + after[1]
            write = before[0] + before[1] - read
            if write < -1e-12:
                problems.append(f"the macro {name} draws more with its write port quiet")
            add("Macros", "read port (A)", (after[0], after[1], 0.0))
            add("Macros", "write port (B)", (write, 0.0, 0.0), 0)
            add("Macros", "macro leakage", (0.0, 0.0, before[2]), 0)
            continue
        if "register" in kinds:
            clock_pin = after[0]
            if after[1] > 1e-15:
                problems.append(f"the register {name} still switches its output with its data quiet")
            data = (before[0] - clock_pin, before[1], before[2])
            add("Clock network", "register clock pins", (clock_pin, 0.0, 0.0), 0)
            add("Registers", "register data", data)
            unit = (level, units[level].get(local, OWN))
            entry = registers.setdefault(unit, (Row(), Row()))
            entry[0].add((clock_pin, 0.0, 0.0))
            entry[1].add(data)
            continue
        if any(abs(first - second) > 1e-9 * max(abs(first), 1e-9) for first, second in zip(before, after)):
            moved += 1
        if "gate" in kinds or re.match(r"sg13g2_s?lgcp_", master):
            add("Clock network", "clock gates", before)
        elif level == "top" and (trunk.match(local) or fnmatch.fnmatchcase(local, "*_pad*")):
            add("Clock network", "trunk", before)
        elif clock:
            add("Clock network", f"tree buffers, {level}", before)
        elif master.startswith("sg13g2_dlygate") or HOLD_NAME.match(local):
            add("Other cells", f"hold delay cells, {level}", before)
        elif master.startswith("sg13g2_antenna"):
            add("Other cells", "antenna diodes", before)
        else:
            unit = units[level].get(local)
            if unit is None:
                problems.append(f"{name} is in no netlist")
                continue
            section = "Combinational logic, top" if level == "top" else "Combinational logic, lanes (four copies)"
            add(section, unit, before)
            if copy:
                copies.setdefault(unit, {}).setdefault(copy, Row()).add(before)
    if moved:
        problems.append(f"the second evaluation moved the power of {moved} instances that it leaves alone")
    return rows, registers, copies


def main():
    parser = argparse.ArgumentParser(description="Split the power of simulation runs by group.")
    parser.add_argument("--run", action="append", required=True, help="NAME=TABLE, an instance table of a run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spare cluster script")
    parser.add_argument("--clock-tree", required=True, help="the top's clock tree script")
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--text", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text.rstrip())
        print(f"{NAME}: {text}" if text else f"{NAME}:")

    problems = []
    try:
        for path in options.netlist + options.liberty + [options.spares, options.clock_tree]:
            if not Path(path).is_file():
                raise BreakdownError(f"missing input {path}")
        spares = spare_pattern(options.spares)
        trunk = trunk_pattern(options.clock_tree)
        runs = []
        for entry in options.run:
            run, _, path = entry.partition("=")
            runs.append((run, path) + read_table(path, run))
            print(f"{NAME}: {run} run, {len(runs[-1][3])} instances read from {path}")
        modules = read_verilog(options.netlist)
        liberty = read_liberty_pins(options.liberty)
        for module in (options.top, options.lane):
            if module not in modules:
                raise BreakdownError(f"module {module} is in none of the netlists")
    except (BreakdownError, NetlistError, OSError) as error:
        print(f"{NAME}: FAIL, {error}")
        return 1

    # Match the netlists to the tables
    lanes = [name for cell, name, _ in modules[options.top].instances if cell == options.lane]
    top_cells = [name for cell, name, _ in modules[options.top].instances if cell not in modules]
    lane_cells = [name for cell, name, _ in modules[options.lane].instances if cell not in modules]
    expected = set(top_cells) | {f"{lane}/{name}" for lane in lanes for name in lane_cells}
    for run, path, _, instances in runs:
        missing = sorted(expected - set(instances))
        extra = sorted(set(instances) - expected)
        if missing:
            problems.append(f"the {run} table misses {len(missing)} of the netlists' instances, first {missing[0]}")
        if extra:
            problems.append(f"the {run} table holds {len(extra)} instances that no netlist has, first {extra[0]}")
    print(f"{NAME}: netlists hold {len(expected)} instances, {len(top_cells)} in the top and {len(lane_cells)} "
          f"in each of {len(lanes)} lanes")

    # Find the unit of every cell
    kinds = runs[0][3]
    top_kinds = {name: ",".join(sorted(kinds[name][1])) for name in top_cells if name in kinds}
    lane_kinds = {name: ",".join(sorted(kinds[f"{lanes[0]}/{name}"][1])) for name in lane_cells
                  if lanes and f"{lanes[0]}/{name}" in kinds}
    try:
        units = {
            "top": module_units(modules[options.top], modules, liberty, top_kinds, spares),
            "lanes": module_units(modules[options.lane], modules, liberty, lane_kinds, spares),
        }
    except BreakdownError as error:
        print(f"{NAME}: FAIL, {error}")
        return 1
    for level, table in units.items():
        named = sum(1 for name in table if UNIT_NAME.match(name))
        print(f"{NAME}: {level}, {named} cells named by unit, {len(table) - named} given one by connection")

    # Group and judge every run
    records = []
    say("Power by group at the typical corner, from the timer's evaluation of each instance. The trunk is the")
    say("top's cells named by the clock tree script's trunk pattern and its clock pads (_pad in the name).")
    say("A cell that carries no unit in its name takes the unit of the registers and macros that its output")
    say("reaches through other such cells, or else of those that reach it. Hold delay cells are the sg13g2_dlygate")
    say("cells and the cells named hold, sync_hold or shift_delay with a number. Rows with - in Cells split the")
    say("power of cells counted on another row: the flops of register data, which carries their leakage, and")
    say("the macros of the read port.")
    for run, path, report, instances in runs:
        run_problems = []
        rows, registers, copies = breakdown(instances, units, spares, trunk, run_problems)
        total = report["Total"][3]
        macro = report["Macro"][3]
        summed = sum(row.total for row in rows.values())
        say()
        say(f"Run {run}, typical corner, {len(instances)} instances")
        say(f"{'Group':<44} {'Cells':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9} {'Share':>6}")
        say(f"{'':<44} {'':>6} {'mW':>9} {'mW':>9} {'uW':>9} {'mW':>9} {'':>6}")
        for section, fixed in SECTIONS:
            names = list(fixed) or sorted({row for (part, row) in rows if part == section},
                                          key=lambda row: -rows[(section, row)].total)
            if not names:
                run_problems.append(f"no instance in section {section}")
            say(section)
            for row in names:
                entry = rows.get((section, row))
                if entry is None or (entry.count == 0 and row not in SHARED):
                    if row not in OPTIONAL:
                        run_problems.append(f"no instance in group {row}")
                    entry = Row()
                cells = "-" if row in SHARED else str(entry.count)
                internal, switching, leakage = entry.power
                say(f"  {row:<42} {cells:>6} {shown(internal * 1e3, 4):9.4f} {shown(switching * 1e3, 4):9.4f} "
                    f"{shown(leakage * 1e6, 3):9.3f} {shown(entry.total * 1e3, 4):9.4f} "
                    f"{shown(entry.total / total, 3):6.1%}")
                records.append((run, section, row, entry.count, internal, switching, leakage, entry.total))
        leakage = sum(row.power[2] for row in rows.values())
        cells = sum(row.count for row in rows.values())
        standard = summed - sum(row.total for (section, _), row in rows.items() if section == "Macros")
        gap = (summed - total) / total if total else float("inf")
        say(f"{'Standard cells':<46} {'':>6} {'':>9} {'':>9} {'':>9} {standard * 1e3:9.4f} {standard / total:6.1%}")
        say(f"{'Sum of groups':<46} {cells:>6} {'':>9} {'':>9} {leakage * 1e6:9.3f} {summed * 1e3:9.4f}")
        say(f"{'report_power, all':<46} {len(instances):>6} {'':>9} {'':>9} {report['Total'][2] * 1e6:9.3f} "
            f"{total * 1e3:9.4f}")
        clock_cells = sum(rows[("Clock network", row)].total for row in ("trunk", "tree buffers, top",
                          "tree buffers, lanes", "clock gates") if ("Clock network", row) in rows)
        say(f"report_power gives {(total - macro) * 1e3:.4f} mW in the standard cells and {macro * 1e3:.4f} mW "
            f"in the macros")
        say(f"Trunk, tree buffers and gates draw {clock_cells * 1e3:.4f} mW, report_power's clock group "
            f"{report['Clock'][3] * 1e3:.4f} mW")
        if cells != len(instances):
            run_problems.append(f"the groups hold {cells} of {len(instances)} instances")
        if abs(gap) > options.tolerance:
            run_problems.append(f"the groups sum to {summed * 1e3:.4f} mW, {gap:+.3%} from report_power's "
                                f"{total * 1e3:.4f} mW, over {options.tolerance:.1%}")
        else:
            say(f"Sum of groups {shown(gap, 6):+.4%} from report_power, within {options.tolerance:.1%}")

        # Registers and lane copies by unit
        say()
        say(f"Registers by unit, run {run}")
        say(f"{'Unit':<44} {'Flops':>6} {'Clock pins':>11} {'Data':>9}")
        say(f"{'':<44} {'':>6} {'mW':>11} {'mW':>9}")
        for (level, unit), (clock_pin, data) in sorted(registers.items(), key=lambda item: -item[1][0].total):
            label = f"{level} {unit}"
            say(f"  {label:<42} {data.count:>6} {clock_pin.total * 1e3:11.4f} {data.total * 1e3:9.4f}")
            records.append((run, "Registers by unit", f"{label}, clock pins", clock_pin.count, *clock_pin.power,
                            clock_pin.total))
            records.append((run, "Registers by unit", f"{label}, data", data.count, *data.power, data.total))
        say()
        say(f"Combinational logic of the lanes by copy, run {run}, mW")
        say(f"{'Unit':<44} " + " ".join(f"{lane:>9}" for lane in lanes))
        for unit in sorted(copies, key=lambda unit: -sum(row.total for row in copies[unit].values())):
            say(f"  {unit:<42} " + " ".join(f"{copies[unit].get(lane, Row()).total * 1e3:9.4f}" for lane in lanes))
            for lane in lanes:
                row = copies[unit].get(lane, Row())
                records.append((run, "Lane copies", f"{lane}/{unit}", row.count, *row.power, row.total))
        problems.extend(f"{run} run: {problem}" for problem in run_problems)

    # Write the text and the table
    Path(options.text).parent.mkdir(parents=True, exist_ok=True)
    verdict = "FAIL" if problems else "PASS"
    with open(options.table, "w") as table:
        table.write("run\tsection\tgroup\tcells\tinternal_W\tswitching_W\tleakage_W\ttotal_W\n")
        for record in records:
            table.write("\t".join(str(value) for value in record[:4]) + "\t" +
                        "\t".join(f"{value:.6e}" for value in record[4:]) + "\n")
    say()
    for problem in problems:
        say(f"fault: {problem}")
    if problems:
        say(f"FAIL, {len(problems)} faults")
    else:
        say(f"PASS, {len(runs)} runs split into groups that sum to report_power's total")
    Path(options.text).write_text("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
