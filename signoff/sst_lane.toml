include = "signoff/sst_lane.limits.toml"
design = "designs/sst_lane.json"

[vars]
lane_build = "build/sst_lane"

[files]
synth = "$lane_build/synth/synth.v"
def = "$lane_build/final.def"
gds = "$lane_build/final.gds"

# Lane port budgets
# Every lane port is a register at one end and a top register at the other, so the
# top keeps 7.0 ns of each 10 ns path for its band wiring and the lane 3.0 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/sst_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sst_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
