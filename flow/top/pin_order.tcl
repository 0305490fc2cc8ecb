# Top pin order

# West and east pins run from south to north, and a bus written name[msb:lsb] is placed msb first.
# The east stream repeats the west one bit for bit, so each pass-through bit leaves at the height it came in.
set west_pins {fb_valid fb_sync fb_subband[8:0] fb_data[191:0]}
set east_pins {
    bf_valid bf_sync bf_subband[8:0] bf_data[191:0]
    net_rst_n rx_axis_tready rx_axis_tvalid rx_axis_tlast rx_axis_tkeep[3:0] rx_axis_tdata[31:0]
    net_clk
    tx_axis_tready tx_axis_tvalid tx_axis_tlast tx_axis_tkeep[3:0] tx_axis_tdata[31:0]
}

# South pins
# The root group runs from west to east around core_clk, which sits at the middle of the edge.
# Lane a's chains scan_in[4a+3:4a] and scan_out[4a+3:4a] sit right under the lane's own scan pins, and
# the net_clk chains at the east end of the edge, under the east island.
set south_root_pins {
    scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]
    scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21]
    core_rst_n scan_en test_mode core_clk scan_clk chip_id[4:0]
}
set south_anchor core_clk
set net_chain_pins {scan_in[22] scan_out[22] scan_in[23] scan_out[23] scan_in[24] scan_out[24]}
