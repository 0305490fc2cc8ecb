# Top scan swap

source flow/top/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/floorplan.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/scan.tcl
set results $::env(FLOW_RESULTS)

# Swap the flops
# Each twin keeps the island of its flop, and an enable register keeps its place beside its gate.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "scan_swap: $swapped flops swapped for scan flops"

# Check the islands
set outside 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst getGroup] eq "NULL"} { incr outside }
}
if {$outside} { error "scan_swap: $outside scan flops lost their island" }
global_connect

# Save
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
puts "scan_swap: wrote $results/scan_swap.odb"
