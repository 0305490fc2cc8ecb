# Parts of the ullapool_sst configurations that both core_clk periods share
include = "signoff/ullapool_sst.limits.toml"
patience = 3

[vars]
top_build = "build/ullapool_sst"
lane_build = "build/sst_lane"
lane_views = "build/ullapool_sst/lane_abstract"

[files]
synth = "$top_build/synth/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# Port budgets beyond the specification's
# chip_id is a static strap read on core_clk and gets the filterbank's budget. The scan ports carry nothing
# in func and get the budget of their chain's domain, chains 22 to 24 being the net_clk ones. In shift every
# port gets a quarter of the scan_clk cycle.
[[timing.port]]
name = "chip_id*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in[22]"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in[23]"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in[24]"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out[22]"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out[23]"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out[24]"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "sst_lane"
lef = "$lane_views/sst_lane.lef"
gds = "$lane_build/final.gds"
lib = { slow = "$lane_views/sst_lane_slow.lib", typical = "$lane_views/sst_lane_typ.lib", fast = "$lane_views/sst_lane_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop sst_sync into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.core_down", "u_reset_sync.net_down"]
reason = "level flags that tell the other domain a reset is held, each through a two-flop sst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_row*.row_q"]
to = ["u_tx_stream.next_word"]
reason = "TX FIFO words are read on net_clk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_row*.row_q"]
to = ["u_config.word"]
reason = "RX FIFO words are read on core_clk only once the synchronized write pointer shows them written"

[[allow]]
what = "constant_output"
names = ["tx_axis_tkeep"]
reason = "every transmit beat carries four bytes, so tkeep is 0xF by the interface specification"

[power]
mode = "func"
workload = "+test=workload"
