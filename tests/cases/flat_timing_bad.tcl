# Slow down one data wire
# The wire into the D pin of the read register behind the first macro is given 12 ns, so setup fails in
# the functional mode. The macros are idle in the shift mode, which stays clean.
set macro [lindex [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *] { get_full_name $inst }]] 0]
set data_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $macro/A_DOUT[0]]] -filter "direction == input"] 0]
set_assigned_delay -net -from [get_pins $macro/A_DOUT[0]] -to $data_pin 12.0
puts "case: 12 ns on the wire from $macro/A_DOUT[0] to [get_full_name $data_pin]"
