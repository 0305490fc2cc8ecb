#!/usr/bin/env python3
# One timing view from the views of each mode

import argparse
import re
import sys
from pathlib import Path


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind() == kind]

    def kind(self):
        return self.head.strip().split("(")[0].strip()

    def name(self):
        match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.head)
        return match.group(1) if match else ""

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str) and item.strip().startswith(name + " "):
                return item.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
        return None

    def lines(self):
        yield self.head
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.tail

    tail = "}\n"


def parse(path):
    # The writer puts every group head on a line that ends with "{" and every group end on a line of its own.
    root = Group("")
    stack = [root]
    for line in Path(path).read_text().splitlines(keepends=True):
        text = line.strip()
        if text.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced group end")
            stack[-1].tail = line
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return root, libraries[0]


def pins(cell):
    found = {}
    for item in cell.items:
        if isinstance(item, Group) and item.kind() == "pin":
            found[item.name()] = item
        elif isinstance(item, Group) and item.kind() == "bus":
            for pin in item.groups("pin"):
                found[pin.name()] = pin
    return found


def rename_templates(group, prefix):
    for item in group.items:
        if isinstance(item, Group):
            item.head = re.sub(r"\btemplate_(\d+)\b", prefix + r"template_\1", item.head)
            rename_templates(item, prefix)


def main():
    parser = argparse.ArgumentParser(description="Merge the timing views of two modes into one.")
    parser.add_argument("--base", required=True, help="view of the functional mode")
    parser.add_argument("--add", required=True, help="view of the other mode")
    parser.add_argument("--add-mode", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in (options.base, options.add):
        if not Path(path).is_file():
            print(f"liberty_modes: missing input {path}")
            return 1
    root, library = parse(options.base)
    _, added = parse(options.add)
    prefix = options.add_mode + "_"

    # Take over the added templates under names of their own
    rename_templates(added, prefix)
    templates = added.groups("lu_table_template")
    last = max(index for index, item in enumerate(library.items)
               if isinstance(item, Group) and item.kind() == "lu_table_template")
    library.items[last + 1:last + 1] = templates

    # Add the arcs of each pin
    # Each clock is a clock in one mode only, so the two sets of arcs never share a related pin.
    base_cells = library.groups("cell")
    added_cells = added.groups("cell")
    if len(base_cells) != 1 or len(added_cells) != 1:
        print("liberty_modes: each view must hold exactly one cell")
        return 1
    base_pins = pins(base_cells[0])
    added_pins = pins(added_cells[0])
    if set(base_pins) != set(added_pins):
        print(f"liberty_modes: the views differ in their pins: {sorted(set(base_pins) ^ set(added_pins))[:8]}")
        return 1
    arcs = 0
    for name, pin in added_pins.items():
        base = base_pins[name]
        base_clocks = {timing.attribute("related_pin") for timing in base.groups("timing")}
        for timing in pin.groups("timing"):
            related = timing.attribute("related_pin")
            if related is not None and related in base_clocks:
                print(f"liberty_modes: pin {name} has arcs from {related} in both modes")
                return 1
            base.items.append(timing)
            arcs += 1
        clock_lines = [item for item in pin.items if isinstance(item, str) and item.strip().startswith("clock ")]
        if clock_lines and base.attribute("clock") is None:
            base.items.insert(1, clock_lines[0])

    with open(options.out, "w") as out:
        for item in root.items:
            out.writelines(item.lines() if isinstance(item, Group) else [item])
    print(f"liberty_modes: {arcs} arcs of the {options.add_mode} mode added to {options.base} in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
