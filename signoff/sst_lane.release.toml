# Release configuration of the lane: its layout is release 1.1's, unchanged
include = "signoff/sst_lane.toml"
name = "sst_lane-release"

# Release 1.2 changes the top in metal alone, and the lane not at all. The lane's layout is rebuilt by the
# same flow and must equal release 1.1's, which the ECO flow rebuilds from that release's commit and checks
# against its recorded digests.
[frozen]
start = "build/base/src/build/sst_lane/final.def"
keep = ["netlist", "base_layers", "pins", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
  "TopVia2", "TopMetal2"]
reason = "release 1.2 keeps the lane of release 1.1 whole: netlist, every layer, pins, outline and clock tree"
