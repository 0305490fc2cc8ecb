# Delay the clock of one macro
# The wire to the A_CLK pin of the first macro is given 0.9 ns, which leaves the lane's skew well over its target.
set macro [lindex [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *] { get_full_name $inst }]] 0]
set clock_pin [get_pins $macro/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 0.9
puts "case: 0.9 ns on the clock wire from [get_full_name $driver] to [get_full_name $clock_pin]"
