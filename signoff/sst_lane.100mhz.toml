# sst_lane at the requirements' 100 MHz, on the same layouts as the main configuration
# The bench runs at 10.0 ns from its design file, and the constraints take CORE_PERIOD in place of 9.091 ns.
include = "signoff/sst_lane.common.toml"
name = "sst_lane-100mhz"
design = "designs/sst_lane.100mhz.json"

[[mode]]
name = "func"
sdc = ["sdc/sst_lane.func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["sdc/sst_lane.shift.sdc"]
