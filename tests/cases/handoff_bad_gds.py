#!/usr/bin/env python3
# Damaged block GDS

import sys

import klayout.db as db

# Draw a TopMetal2 box into the top cell
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(sys.argv[2])
print(f"handoff_bad_gds: TopMetal2 box drawn into {top.name} of {sys.argv[2]}")
