# ECO configuration of the top: release 1.4's top with the metal-only interval bound change
include = "signoff/ullapool_sst.toml"
name = "ullapool_sst-eco"

# Release 1.5 moves the configuration parser's interval bound on release 1.4's final top with spare cells,
# in metal and vias alone. The start is that release's final DEF, which tools/release.mk rebuilds from its
# commit and the ECO flow checks against its recorded digests. The layers listed keep their wires, vias and
# fill: all but those that the patch changes, Metal1 to Metal4 and Via1 to Via3 (runs/eco-r03.rst), and
# base_layers keeps every cell and fill cell.
[frozen]
start = "build/release-1.4/src/build/ullapool_sst/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 is a metal-only change of release 1.4's top on spare cells, on Metal1 to Metal4 and Via1 to Via3"
