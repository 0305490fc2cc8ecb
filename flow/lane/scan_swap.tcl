# Lane scan swap

source flow/lane/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/floorplan.odb
source flow/common/libraries.tcl
source flow/common/scan.tcl
set results $::env(FLOW_RESULTS)

# Swap the flops
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "scan_swap: $swapped flops swapped for scan flops"
global_connect

# Save
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
puts "scan_swap: wrote $results/scan_swap.odb"
