#!/usr/bin/env python3
# Differences between two DEF files of one design, by mask layer

import argparse
import re
import sys

# Via layers
# A via's name starts with its cut layer (Via1_YY, TopVia1_...). The DEF's own VIAS give their layers too.
VIA_NAME = re.compile(r"^(Via\d|TopVia\d)")
VIA_METALS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def read_def(path):
    components, nets, fills, vias = {}, {}, {}, {}
    section = None
    net_name, route = None, []
    via_name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            head = text.split()[0]
            if head in ("COMPONENTS", "NETS", "FILLS", "VIAS", "SPECIALNETS", "PINS"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[fields[1]] = (fields[2], place.groups() if place else None)
            elif section == "VIAS":
                if text.startswith("- "):
                    via_name = text.split()[1]
                    vias[via_name] = set()
                for layer in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text):
                    vias[via_name].update(layer)
                for layer in re.findall(r"\+ RECT (\S+)", text):
                    vias[via_name].add(layer)
            elif section == "NETS":
                if text.startswith("- "):
                    net_name = text.split()[1]
                    nets[net_name] = set()
                    continue
                # Route statements
                # Each ROUTED or NEW statement is kept whole, with its layer, points and via, so that any change
                # of a wire or via counts.
                for statement in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
                    nets[net_name].add(" ".join(statement.replace(";", " ").split()))
            elif section == "FILLS" and text.startswith("- LAYER"):
                fields = text.split()
                fills.setdefault(fields[2], set()).add(text)
    return components, nets, fills, vias


def statement_layers(statement, vias):
    # A statement's own layer holds its wire. A via at its end is a cut with metal on the layers above and
    # below, and the technology's via names start with the cut layer.
    tokens = statement.split()
    layer = tokens[0]
    has_wire = statement.count("(") >= 2 or "RECT" in tokens
    layers = {layer} if has_wire else set()
    for token in tokens[1:]:
        match = VIA_NAME.match(token)
        if match or token in vias:
            cut = match.group(1) if match else token
            layers.add(cut)
            layers.update(VIA_METALS.get(cut, ()))
            layers.update(name for name in vias.get(token, ()) if not VIA_NAME.match(name))
    return layers


def main():
    parser = argparse.ArgumentParser(description="compare two DEF files by cells, nets and mask layers")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--nets", help="write the names of the nets whose wires changed to this file")
    parser.add_argument("--no-cell-changes", action="store_true",
                        help="fail (exit 1) if a cell was added, removed, resized or moved")
    args = parser.parse_args()

    base_cells, base_nets, base_fills, base_vias = read_def(args.base)
    new_cells, new_nets, new_fills, new_vias = read_def(args.changed)
    if not base_nets or not new_nets:
        print("layout_diff: a DEF has no nets")
        return 2

    # Cells
    added = sorted(set(new_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(new_cells))
    resized = sorted(c for c in set(base_cells) & set(new_cells) if base_cells[c][0] != new_cells[c][0])
    moved = sorted(c for c in set(base_cells) & set(new_cells) if base_cells[c][1] != new_cells[c][1])
    print(f"layout_diff: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"layout_diff:   {label} {name}")

    # Nets and the layers of their changed shapes
    layers = {}
    changed_nets = []
    for name in sorted(set(base_nets) | set(new_nets)):
        old, new = base_nets.get(name, set()), new_nets.get(name, set())
        if old == new:
            continue
        changed_nets.append(name)
        for statement in old ^ new:
            for layer in statement_layers(statement, {**base_vias, **new_vias}):
                counts = layers.setdefault(layer, {"wires": 0, "fill": 0, "nets": set()})
                counts["wires"] += 1
                counts["nets"].add(name)
    new_only = [n for n in changed_nets if n not in base_nets]
    print(f"layout_diff: nets with changed wires {len(changed_nets)}, of which new {len(new_only)}")

    # Fill
    for layer in sorted(set(base_fills) | set(new_fills)):
        difference = len(base_fills.get(layer, set()) ^ new_fills.get(layer, set()))
        if difference:
            layers.setdefault(layer, {"wires": 0, "fill": 0, "nets": set()})["fill"] += difference

    print("layout_diff: layer      shapes_changed  fill_changed  nets")
    for layer in sorted(layers):
        counts = layers[layer]
        print(f"layout_diff: {layer:10s} {counts['wires']:14d} {counts['fill']:13d} {len(counts['nets']):5d}")
    print(f"layout_diff: {len(layers)} layers changed: {' '.join(sorted(layers))}")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("\n".join(changed_nets) + "\n")
    if args.no_cell_changes and (added or removed or resized or moved):
        print("layout_diff: FAIL, cells differ from the base")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
