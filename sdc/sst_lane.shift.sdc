# sst_lane scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Every scan flop shifts in this mode, and the macros are held disabled.
set_case_analysis 1 [get_ports scan_en]
# The top holds test_mode high whenever scan_clk drives the trees.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set lane_inputs [get_ports {rst_n scan_en test_mode in_valid in_bank in_first in_subband[*] in_x[*] in_y[*] drain_start drain_bank ro_pop scan_in[*]}]
set lane_outputs [get_ports {drain_busy ro_valid ro_data[*] scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 $lane_outputs

# Top-to-lane budgets
# The split follows the functional mode, with 70% of the cycle for the top and 30% (12 ns) for the lane.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 28.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 28.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
