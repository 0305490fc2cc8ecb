# sst_lane functional mode

source /opt/signoff/sdc.tcl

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
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift is off in this mode, so the scan flops take their functional data and the macros are enabled.
set_case_analysis 0 [get_ports scan_en]
# test_mode only blocks the macro writes during test, and it stays low in this mode.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set lane_inputs [get_ports {rst_n scan_en test_mode in_valid in_bank in_first in_subband[*] in_x[*] in_y[*] drain_start drain_bank ro_pop scan_in[*]}]
set lane_outputs [get_ports {drain_busy ro_valid ro_data[*] scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 $lane_outputs

# Top-to-lane budgets
# Every path between the levels runs from a register of one to a register of the other in one cycle. At
# 9.091 ns the top keeps 6.1 ns for its clock-to-output and the wire along the top band, and the lane keeps
# 2.991 ns for the wire and buffer between its pin and its boundary register. The split is in nanoseconds,
# so the 10.0 ns configurations give the lane the rest of the longer cycle.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 6.1 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 6.1 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
