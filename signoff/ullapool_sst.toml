include = "signoff/ullapool_sst.limits.toml"
design = "designs/ullapool_sst.json"
patience = 3

[files]
synth = "build/ullapool_sst/synth/synth.v"
def = "build/ullapool_sst/final.def"
gds = "build/ullapool_sst/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ullapool_sst.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ullapool_sst.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "sst_lane"
lef = "build/sst_lane/views/sst_lane.lef"
gds = "build/sst_lane/final.gds"
lib = { slow = "build/sst_lane/views/sst_lane_slow.lib", typical = "build/sst_lane/views/sst_lane_typ.lib", fast = "build/sst_lane/views/sst_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "net_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"
