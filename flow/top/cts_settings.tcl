# Top clock tree settings

# Leaf trees
# The kit's fanout limit of 8 binds the clock nets as well, so no leaf cluster is larger.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_apply_ndr none

# Trunk
# The trunk runs east and west along this row of the band, counted from its south edge, and climbs to each
# tap. Repeaters stand at most this far apart, which keeps every trunk wire below 60 fF.
set trunk_row 2
set trunk_spacing 300.0
set clock_port_cell sg13g2_buf_8
set trunk_root_cell sg13g2_buf_16
set trunk_cell sg13g2_buf_8
set tap_cell sg13g2_buf_8

# A lane branch ends this many rows below the top of the band, under the lane's clk pin.
set lane_tap_rows 2

# Balance
# Each tap and lane branch is padded until its sinks are as late as the latest group at the slow corner.
# A lane counts from its clk pin plus the middle of the clock tree latency that its view gives.
set pad_coarse_cell sg13g2_dlygate4sd3_1
set pad_fine_cell sg13g2_buf_2
set balance_tolerance 0.04
set pad_limit 40
set sync_hold_cell sg13g2_dlygate4sd1_1

# Targets
set core_insertion_limit 5.1
set core_skew_limit 0.8
set lane_skew_limit 0.5
set net_insertion_limit 2.7
set net_skew_limit 0.5

# Repair after the tree
set cts_setup_margin 0.1
set cts_hold_margin 0.1
