#!/usr/bin/env python3
# Pin order of the block from its layout

import argparse
import re
import sys
from pathlib import Path

from handoff_check import read_def

STREAM = re.compile(r"(fb|bf)_(valid|sync|subband\[\d+\]|data\[\d+\])$")


def signal(name):
    match = STREAM.match(name)
    if not match:
        return ""
    field = match.group(2)
    if field == "valid":
        return "sample set valid"
    if field == "sync":
        return "first sample set of a spectrum"
    bit = int(re.search(r"\d+", field).group())
    if field.startswith("subband"):
        return f"subband index bit {bit}"
    sample, within = divmod(bit, 24)
    part = "I" if within >= 12 else "Q"
    polarization = "X" if sample % 2 == 0 else "Y"
    return f"sample {sample}, antenna {sample // 2} {polarization}, {part} bit {within % 12}"


def side(box, die):
    _, x1, y1, x2, y2 = box
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    if y1 == die[1]:
        return "south"
    if y2 == die[3]:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of every edge from the final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="table of every signal pin by edge")
    parser.add_argument("--stream", required=True, help="table of the stream bits, west and east side by side")
    options = parser.parse_args()

    if not Path(options.def_file).is_file():
        print(f"pin_order_report: missing input {options.def_file}")
        return 1
    units, die, pins = read_def(options.def_file)
    um = lambda value: f"{value / units:.3f}"

    # Sort the signal pins by edge
    # West and east run from south to north, south and north from west to east.
    rows = []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS") or len(shapes) != 1:
            continue
        box = next(iter(shapes))
        edge = side(box, die)
        along = (box[2] + box[4]) / 2 if edge in ("west", "east") else (box[1] + box[3]) / 2
        rows.append((edge, along, name, box))
    order = {"west": 0, "east": 1, "south": 2, "north": 3, "inside": 4}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    with open(options.pins, "w") as out:
        out.write("edge\trank\tposition_um\tpin\tlayer\tbox_um\tsignal\n")
        rank = {}
        for edge, along, name, box in rows:
            rank[edge] = rank.get(edge, 0) + 1
            out.write(f"{edge}\t{rank[edge]}\t{um(along)}\t{name}\t{box[0]}\t"
                      f"{' '.join(um(value) for value in box[1:])}\t{signal(name)}\n")
    counts = ", ".join(f"{edge} {count}" for edge, count in rank.items())
    print(f"pin_order_report: {len(rows)} signal pins ({counts}) in {options.pins}")

    # Pair each filterbank bit with its beamformer bit
    where = {name: (edge, along, box[0]) for edge, along, name, box in rows}
    pairs = []
    for name, (edge, along, layer) in where.items():
        if not name.startswith("fb_") or not STREAM.match(name):
            continue
        partner = "bf_" + name[3:]
        if partner not in where:
            print(f"pin_order_report: {partner} is missing from the layout")
            return 1
        east = where[partner]
        pairs.append((along, name, edge, layer, partner, east[0], east[2], east[1] - along))
    pairs.sort()
    misplaced = [pair for pair in pairs if pair[2] != "west" or pair[5] != "east" or pair[7] != 0]
    with open(options.stream, "w") as out:
        out.write("y_um\tfilterbank_output\twest_layer\tbeamformer_input\teast_layer\tsignal\teast_offset_um\n")
        for along, west, _, west_layer, east, _, east_layer, offset in pairs:
            out.write(f"{um(along)}\t{west}\t{west_layer}\t{east}\t{east_layer}\t{signal(west)}\t{um(offset)}\n")
    print(f"pin_order_report: {len(pairs)} stream bits in {options.stream}, "
          f"{len(pairs) - len(misplaced)} of them level from west to east")
    for pair in misplaced[:5]:
        print(f"pin_order_report: WARNING {pair[1]} on the {pair[2]} edge and {pair[4]} on the {pair[5]} edge "
              f"are {um(pair[7])} um apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
