#!/usr/bin/env python3
"""GDS merge of a routed DEF with the layouts of its cells."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell that may stay without a layout")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF
    # The abstracts of the cells come from their LEF and are replaced below.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: read {arguments.def_file}, top cell {top.name}")

    # Drop the layer names
    # The DEF reader names its layers and the cell GDS does not, so both are matched by number alone.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layout.set_info(index, db.LayerInfo(info.layer, info.datatype))

    # Read the cell layouts
    # Each cell that the GDS defines replaces its LEF abstract.
    from_gds = set()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        names = cell_names(path)
        layout.read(path, gds_options)
        from_gds |= names
        print(f"gds_merge: merged {path} ({len(names)} cells)")

    # Check that every placed cell has its layout
    masters = component_masters(arguments.def_file)
    missing = sorted(masters - from_gds - set(arguments.allow_empty))
    if missing:
        print(f"gds_merge: ERROR {len(missing)} cells have no layout: {' '.join(missing[:10])}")
        return 1

    # Write
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    layout.write(arguments.out)
    print(f"gds_merge: wrote {arguments.out} with {len(list(top.each_child_cell()))} cell masters under {top.name}")
    return 0


def component_masters(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) > 2:
                masters.add(words[2])
    return masters


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


if __name__ == "__main__":
    sys.exit(main())
