#!/usr/bin/env python3
# Picture of the top's band

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

CLASSES = [
    # name, fill colour, frame colour, dither pattern
    ("lane", 0x303030, 0x808080, 1),
    ("cell", 0x6f7f8f, 0x6f7f8f, 0),
    ("filler", 0x26292c, 0x26292c, 0),
    ("clock", 0x2f9fff, 0x2f9fff, 0),
    ("spare", 0xff3030, 0xff3030, 0),
    ("island", 0xffd040, 0xffd040, 1),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_components(path):
    units = 1000.0
    die = None
    components = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            components.append((words[1], words[2], int(match.group(2)) / units, int(match.group(3)) / units,
                               match.group(4)))
    if die is None or not components:
        sys.exit(f"band_picture: no die area or no placed components in {path}")
    return die, components


def classify(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "filler"
    if "clkbuf" in master or "lgcp" in master or name.startswith(("clk", "cts", "clock")):
        return "clock"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--islands", required=True, help="name x_min y_min x_max y_max in um, a line each")
    parser.add_argument("--height", type=float, default=300.0, help="um of the die, from its south edge")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--rows", type=int, default=2, help="strips the band is cut into, stacked west to east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_path)
    islands = []
    with open(args.islands) as table:
        for line in table:
            words = line.split()
            if len(words) == 5 and not line.startswith("#"):
                islands.append((words[0], *[float(value) for value in words[1:]]))
    if not islands:
        sys.exit(f"band_picture: no island in {args.islands}")
    print(f"band_picture: {len(components)} components, {len(islands)} islands")

    # Cut the band into strips
    # Each strip is a piece of the band's length, drawn under the one before it.
    strip_length = (die[2] - die[0]) / args.rows
    gap = 20.0

    def strips(box):
        for row in range(args.rows):
            left = die[0] + row * strip_length
            piece = box & db.DBox(left, box.bottom, left + strip_length, box.top)
            if not piece.empty() and piece.width() > 0:
                yield piece.moved(-row * strip_length, -row * (args.height + gap))

    # Draw the cells as boxes, one layer a class
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("band")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_rest) in enumerate(CLASSES)}
    counts = {name: 0 for name, *_rest in CLASSES}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if y > args.height:
            continue
        kind = "lane" if width > 100 else classify(name, master)
        for piece in strips(db.DBox(x, y, x + width, min(y + height, args.height))):
            top.shapes(layers[kind]).insert(piece)
        counts[kind] += 1
    if missing:
        sys.exit(f"band_picture: no size for {', '.join(sorted(missing))}")

    # Outline the islands
    for name, x_min, y_min, x_max, y_max in islands:
        for piece in strips(db.DBox(x_min, y_min, x_max, y_max)):
            top.shapes(layers["island"]).insert(db.DPath([piece.p1, db.DPoint(piece.left, piece.top), piece.p2,
                                                          db.DPoint(piece.right, piece.bottom), piece.p1], 1.5))
            top.shapes(layers["island"]).insert(db.DText(name, piece.left + 4, piece.top - 16))
    print("band_picture: " + ", ".join(f"{counts[name]} {name}" for name, *_rest in CLASSES if name != "island"))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, dither) in enumerate(CLASSES, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(die[0], die[1] - (args.rows - 1) * (args.height + gap), die[0] + strip_length, args.height)
    view.zoom_box(box)
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
    print(f"band_picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
