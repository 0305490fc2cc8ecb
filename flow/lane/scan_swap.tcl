# Lane scan swap

source flow/lane/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/floorplan.odb
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
set results $::env(FLOW_RESULTS)

# Swap the flops
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "scan_swap: $swapped flops swapped for scan flops"

# Make the spare clusters
# The clusters are fixed before placement. Their flops hang on the clock port's net and take scan_en, so the
# tree and the stitch take them in with the other registers.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set spare_cells 0
foreach {name x row} $spare_clusters {
    set y [expr {$edge_margin_y + $row * $row_height}]
    incr spare_cells [llength [create_spare_cluster $name $x $y $spare_cluster_width $clock_net $scan_enable]]
}
puts "scan_swap: [expr {[llength $spare_clusters] / 3}] spare clusters of $spare_cells cells"
global_connect

# Save
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
puts "scan_swap: wrote $results/scan_swap.odb"
