# sst_lane: the hardened lane partition of Ullapool-SST, four copies at the top

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000 cells of a lane

[limits]
ir_drop_pct = 2.0              # the lane's share of the 3% per rail

[routing]
top_layer = "Metal5"           # the top's TopMetal1 passes over the lanes
top_supply_layer = "Metal5"

[[timing.clock]]
name = "core_clk"              # the regional gated core_clk on the lane's clk pin
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "die_area_um2"        # the frozen lane's placed cells (207,800 um2) at 52% beside its five macros, and its edge ring
max = 1740000
