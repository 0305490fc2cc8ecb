# ullapool_sst: the top level of Ullapool-SST

kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "net_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "fb_*"                  # subband stream from the filterbank, west edge
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "bf_*"                  # subband stream to the beamformer, east edge
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tx_axis_*"             # AXI4-Stream transmit to the MAC
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "rx_axis_*"             # AXI4-Stream receive from the MAC
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[goal]]
figure = "bench_offload_cycles"   # FIGURE offload_cycles: core_clk cycles from the sync that ends an interval to the last beat of its 32nd packet
max = 8000

[[goal]]
figure = "die_area_um2"        # four lanes at their goal, the top's placed cells (456,500 um2) at 58% in the band, 40 um channels, halo and edges: 3,310 x 2,491 um, 1.33 to 1
max = 8250000
