# ullapool_sst at release 1.6's 110 MHz grade, core_clk 9.091 ns
include = "signoff/ullapool_sst.common.toml"
design = "designs/ullapool_sst.json"

[[mode]]
name = "func"
sdc = ["sdc/ullapool_sst.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ullapool_sst.shift.sdc"]
