# ullapool_sst functional mode

# core_clk
# The period is release 1.6's 110 MHz grade, 9.091 ns. The configurations that sign the same layouts off at
# the requirements' 100 MHz set CORE_PERIOD to 10.0, as a Tcl variable or in the environment.
if {[info exists CORE_PERIOD]} {
    set core_period $CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 9.091
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
# The enable register of each regional gate sits beside the gate on the ungated trunk, so once the tree is
# built its path to GATE loses most of the insertion delay. The flow reports these paths on their own.

# net_clk
create_clock -name net_clk -period 6.4 [get_ports net_clk]
set_clock_uncertainty -setup 0.2 [get_clocks net_clk]
set_clock_uncertainty -hold 0.05 [get_clocks net_clk]

# Test controls
# Both root muxes select the functional clocks, and every clock gate follows its enable register.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port environment
# The neighbours are standard-cell blocks of the same chip, so every input, clocks included, is driven by a
# mid-size buffer and every output sees one cell input and a short abutting wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Port delays count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set net_outside [at_mean_arrival net_clk]

# Filterbank stream, west edge
set_input_delay {*}$core_outside -max 4.5 [get_ports {fb_valid fb_sync fb_subband[*] fb_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fb_valid fb_sync fb_subband[*] fb_data[*]}]

# Beamformer stream, east edge
set_output_delay {*}$core_outside -max 4.0 [get_ports {bf_valid bf_sync bf_subband[*] bf_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bf_valid bf_sync bf_subband[*] bf_data[*]}]

# Chip identifier strap
# chip_id is tied at chip level and only read in the core_clk domain, so it gets the west-edge input budget.
set_input_delay {*}$core_outside -max 4.5 [get_ports {chip_id[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {chip_id[*]}]

# AXI4-Stream transmit, east edge
set_input_delay {*}$net_outside -max 3.5 [get_ports tx_axis_tready]
set_input_delay {*}$net_outside -min 0.0 [get_ports tx_axis_tready]
set_output_delay {*}$net_outside -max 3.5 [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tvalid tx_axis_tlast}]
set_output_delay {*}$net_outside -min 0.0 [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tvalid tx_axis_tlast}]

# AXI4-Stream receive, east edge
set_input_delay {*}$net_outside -max 3.5 [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast}]
set_input_delay {*}$net_outside -min 0.0 [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast}]
set_output_delay {*}$net_outside -max 3.5 [get_ports rx_axis_tready]
set_output_delay {*}$net_outside -min 0.0 [get_ports rx_axis_tready]

# Scan ports, south edge
# The chains stay wired in this mode and carry nothing, so they get the stream budgets of their own domain.
# Chains 0 to 21 hold core_clk registers (the lanes' chains and the top's 16 to 21), and chains 22 to 24
# the net_clk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 21} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4.5 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$net_outside -max 3.5 [get_ports {scan_in[22] scan_in[23] scan_in[24]}]
set_input_delay {*}$net_outside -min 0.0 [get_ports {scan_in[22] scan_in[23] scan_in[24]}]
set_output_delay {*}$net_outside -max 3.5 [get_ports {scan_out[22] scan_out[23] scan_out[24]}]
set_output_delay {*}$net_outside -min 0.0 [get_ports {scan_out[22] scan_out[23] scan_out[24]}]

# Scan clock pin
# scan_clk reaches only the root muxes, which hold the functional clocks here, so this budget times nothing
# and only keeps every input under a clock.
set_input_delay {*}$core_outside -max 4.5 [get_ports scan_clk]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_clk]

# Asynchronous resets
# Each reset gets the clock of its synchronizer, so that its path is timed at all. The delay counts from the
# clock's source, not from the mean arrival, because the bound below leaves clock latency out.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock net_clk 0.0 [get_ports net_rst_n]
# core_rst_n and net_rst_n reach only the first stage of their two-flop reset synchronizers. Bound the
# pin-to-flop wire so that a release reaches its synchronizer within one cycle of either clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n net_rst_n}]
# A reset pin switches at any time against either clock, so it has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n net_rst_n}]

# Crossings from core_clk to net_clk
# The TX FIFO write pointer crosses in Gray code through two-flop synchronizers, and the core-side resets
# through sst_sync. Bound each path below one net_clk period so that the pointer bits land within one capture
# cycle of each other.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks net_clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks net_clk]

# Crossings from net_clk to core_clk
# The RX FIFO write pointer and the TX FIFO read pointer cross in Gray code. The RX FIFO words are read
# only after their pointer has passed the synchronizer, which this bound keeps well ahead of.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks core_clk]
