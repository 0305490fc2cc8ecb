# ECO configuration of the lane: its layout is release 1.4's, unchanged
include = "signoff/sst_lane.toml"
name = "sst_lane-eco"

# Release 1.5 changes the top in metal alone, and the lane not at all. The lane is rebuilt by the same flow
# and equals release 1.4's lane byte for byte, which tools/release.mk rebuilds from that release's commit and
# the ECO flow checks against its recorded digests. The frozen check refuses a start that equals the final
# layout, so it starts from release 1.4's netlist of the lane and keeps what a netlist holds. The base layers,
# pins, outline and every routing layer are held by eco-check instead, which finds the lane's DEF and GDS
# equal to release 1.4's recorded digests.
[frozen]
start = "build/release-1.4/src/build/sst_lane/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.5 keeps the lane of release 1.4 whole; the same netlist, ports and clock tree are checked here, the layout by its digests"
