#!/usr/bin/env python3
# Shapes of named layers in a GDS

import argparse
import sys
from pathlib import Path

import klayout.db as db


def map_layers(path):
    """Return the GDS layer numbers of each layer name in the kit's layer map."""
    numbers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#") or not fields[2].isdigit():
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        numbers.setdefault(name, set()).add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Count the shapes of named layers under the top cell of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--layer", action="append", required=True, help="layer name of the map")
    options = parser.parse_args()

    for path in (options.gds, options.map):
        if not Path(path).is_file():
            print(f"gds_layers: missing input {path}")
            return 1

    # Layer numbers from the map
    numbers = map_layers(options.map)
    unknown = [name for name in options.layer if name not in numbers]
    if unknown:
        print(f"gds_layers: the map names no layer {' '.join(unknown)}")
        return 1

    # Read the GDS
    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: {options.gds} has {len(tops)} top cells, not one")
        return 1
    top = tops[0]
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    print(f"gds_layers: {options.gds}, top cell {top.name}, {len(cells)} cells")

    # Count per name
    for name in options.layer:
        shapes = 0
        holders = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in numbers[name]:
                continue
            for cell in cells:
                count = cell.shapes(index).size()
                if count:
                    shapes += count
                    holders.append(cell.name)
        layers = ",".join(str(number) for number in sorted(numbers[name]))
        holders = sorted(set(holders))
        print(f"gds_layers: {name} (GDS {layers}) {shapes} shapes in {len(holders)} cells"
              + (f": {' '.join(holders[:5])}" if holders else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
