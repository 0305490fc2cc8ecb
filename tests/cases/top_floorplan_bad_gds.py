#!/usr/bin/env python3
# Damaged GDS for the top floorplan check

import sys

import klayout.db as db

# Add a TopMetal2 strap over lane 1 (GDS layer 134/0 in the kit's map)
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(134, 0)).insert(db.DBox(1200.0, 500.0, 1210.0, 2700.0))
layout.write(target)
print(f"case: {target} holds a TopMetal2 strap in {top.name}")
