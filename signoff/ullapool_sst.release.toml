# Release configuration of the top: release 1.1's base with the metal-only DSCP change
include = "signoff/ullapool_sst.toml"
name = "ullapool_sst-release"

# The DSCP change is made on release 1.1's final top with spare cells, in metal and vias alone. The start is
# that release's final DEF, which the ECO flow rebuilds from its commit and checks against its recorded
# digests. The layers are those that the ECO changed (runs/eco-r02.rst); every other layer, every cell and
# the fill cells keep release 1.1's shapes.
[frozen]
start = "build/base/src/build/ullapool_sst/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
reason = "release 1.2 is a metal-only change of release 1.1's top on spare cells, on Metal1 to Metal4 and Via1 to Via3"
