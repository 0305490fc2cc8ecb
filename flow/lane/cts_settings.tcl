# Lane clock tree settings

# Tree
# The kit's fanout limit of 8 binds the clock nets as well, so no leaf cluster is larger. The upper levels
# get no double spacing, which took vertical tracks from the spine.
set cts_cluster_size 8
set cts_max_skew 0.2
set cts_apply_ndr none
# The register tree's root drives a trunk up the whole spine. Left to the tree builder, it was a buf_4 with
# 0.5 ns of delay, and the lane missed its insertion budget.
set cts_root_cell sg13g2_buf_16

# Macro branch
# The macros are clocked 0.3 ns ahead of the registers. Their read data goes to rd_q registers at their
# pins, so the advance costs the read path nothing and adds to the hold margin of every macro input.
set macro_clock_pin_names {A_CLK B_CLK}
set macro_root_cell sg13g2_buf_8
# A pad after the branch root drives the whole branch, so it is as strong as the root. A weaker pad added
# most of a nanosecond at once.
set macro_pad_cell sg13g2_buf_8
set register_pad_cell sg13g2_buf_4
set macro_pad_limit 6
# The routed lane's advance came out 0.02 to 0.05 ns below the placed tree's, so the placed tree aims higher.
set macro_advance 0.33
set macro_advance_tolerance 0.06

# Gated branch
# The local gates of the readout FIFO take their clock from a buffer of their own at the clock pin, ahead of
# the register tree. Pads after it bring the gated registers to the others' mean arrival.
set local_gate_masters {sg13g2_slgcp_1}
set gated_root_cell sg13g2_buf_8
set gated_pad_cell sg13g2_buf_2
set gated_pad_limit 12
set gated_tolerance 0.03
set macro_balance_cell sg13g2_buf_4
set macro_balance_tolerance 0.03

# Insertion budget
# The top may take 3.3 ns of the 5.1 ns from its clock pin, so the lane keeps 1.8 ns from its own.
set lane_insertion_limit 1.8
set lane_skew_limit 0.5

# Ports
set port_buffer_cell sg13g2_buf_2

# Repair after the tree
set cts_setup_margin 0.5
set cts_hold_margin 0.1
