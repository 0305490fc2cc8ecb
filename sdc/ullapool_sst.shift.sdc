# ullapool_sst scan shift mode

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Both root muxes select scan_clk, so the core and the net tree carry the same clock.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port environment
# The same neighbours as in the functional mode drive and load the ports.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains, south edge
# The tester drives and samples the chains through the chip pads, which take a quarter of the cycle.
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The stream, AXI and strap ports still load and show the shifted registers, so they keep the scan budget.
set data_inputs [get_ports {fb_valid fb_sync fb_subband[*] fb_data[*] chip_id[*] tx_axis_tready
    rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast}]
set data_outputs [get_ports {bf_valid bf_sync bf_subband[*] bf_data[*] tx_axis_tdata[*] tx_axis_tkeep[*]
    tx_axis_tvalid tx_axis_tlast rx_axis_tready}]
set_input_delay {*}$scan_outside -max 10.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max 10.0 $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# Functional clock pins
# core_clk and net_clk reach only the root muxes, which hold scan_clk here, so this budget times nothing
# and only keeps every input under a clock.
set_input_delay {*}$scan_outside -max 10.0 [get_ports {core_clk net_clk}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {core_clk net_clk}]

# Asynchronous resets
# The delay counts from the clock's source, as in the functional mode, because the bound leaves clock
# latency out.
set_input_delay -clock scan_clk 0.0 [get_ports {core_rst_n net_rst_n}]
# The tester holds both resets released during shift. Keep the functional bound on their wires, which reach
# only the first synchronizer stage.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n net_rst_n}]
# A reset pin has no phase relation to scan_clk, so it has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n net_rst_n}]
