# Top placement settings

# Routing layers
# The top routes on Metal2 to TopMetal1, and TopMetal2 stays with the chip grid. The band's buses run
# east and west on Metal3 and Metal5 alone, so those two keep most of their tracks.
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Global placement
set place_density 0.58
set padded_modules {u_config u_header}
set module_padding 1

# Scan
# Chains 16 to 21 take the core_clk registers and chains 22 to 24 the net_clk registers.
set scan_core_chains {16 17 18 19 20 21}
set scan_net_chains {22 23 24}
set scan_chain_limit 650
set scan_port_buffer_cell sg13g2_buf_2
# A register that loads straight from one of these pins is a reset synchronizer's first stage.
set scan_async_ports {core_rst_n net_rst_n}

# Repair
set setup_margin 0.0
set hold_margin 0.05
set max_wire_length 600
set lane_output_buffer_cell sg13g2_buf_4

# An input buffer farther than this from its pin moves beside it before repair.
set port_buffer_reach 50.0
