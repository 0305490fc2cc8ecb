# Damaged functional constraints for the flow gate

source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 10.0 [get_ports clk]

# Budgets on the sample inputs alone
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 7.0 [get_ports {in_x[*] in_y[*]}]

# A port that the lane does not have
set_false_path -from [get_ports in_sample]
