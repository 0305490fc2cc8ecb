include = "signoff/sst_lane.limits.toml"
design = "designs/sst_lane.json"

[files]
synth = "build/sst_lane/synth/synth.v"
def = "build/sst_lane/final.def"
gds = "build/sst_lane/final.gds"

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
