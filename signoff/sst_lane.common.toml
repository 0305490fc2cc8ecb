# Parts of the sst_lane configurations that both core_clk periods share
include = "signoff/sst_lane.limits.toml"

[vars]
lane_build = "build/sst_lane"

[files]
synth = "$lane_build/synth/synth.v"
def = "$lane_build/final.def"
gds = "$lane_build/final.gds"

# Lane port budgets
# Every lane port is a register at one end and a top register at the other, so the
# top keeps 6.1 ns of each 9.091 ns path for its band wiring and the lane 2.991 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
