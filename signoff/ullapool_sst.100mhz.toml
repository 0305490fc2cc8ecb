# ullapool_sst at the requirements' 100 MHz, on the same layouts as the main configuration
# The bench runs at 10.0 ns from its design file, and the constraints take CORE_PERIOD in place of 9.091 ns.
include = "signoff/ullapool_sst.common.toml"
name = "ullapool_sst-100mhz"
design = "designs/ullapool_sst.100mhz.json"

[[mode]]
name = "func"
sdc = ["sdc/ullapool_sst.func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["sdc/ullapool_sst.shift.sdc"]
