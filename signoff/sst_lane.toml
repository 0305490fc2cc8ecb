# sst_lane at release 1.6's 110 MHz grade, core_clk 9.091 ns
include = "signoff/sst_lane.common.toml"
design = "designs/sst_lane.json"

[[mode]]
name = "func"
sdc = ["sdc/sst_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sst_lane.shift.sdc"]
