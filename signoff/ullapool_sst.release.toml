# Release configuration of the top: release 1.1's base with the metal-only DSCP change
include = "signoff/ullapool_sst.toml"
name = "ullapool_sst-release"

# The DSCP change is made on release 1.1's final top with spare cells, in metal and vias alone. The start is
# that release's final DEF, which the ECO flow rebuilds from its commit and checks against its recorded
# digests. The layers listed keep their wires, vias and fill. They are all but those that the ECO changed,
# Metal1 to Metal4 and Via1 to Via3 (runs/eco-r02.rst), and base_layers keeps every cell and fill cell.
[frozen]
start = "build/base/src/build/ullapool_sst/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only change of release 1.1's top on spare cells, on Metal1 to Metal4 and Via1 to Via3"
