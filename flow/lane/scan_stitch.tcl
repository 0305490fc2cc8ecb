# Lane scan stitch

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
set open_database $::env(FLOW_RESULTS)/place_global.odb
source flow/common/libraries.tcl
source flow/common/scan.tcl
set results $::env(FLOW_RESULTS)

# Order the flops
set flops [scan_flops]
set chains [order_scan_chains $flops $scan_chain_count]

# Stitch the chains
set index 0
foreach chain $chains {
    set chain [move_sync_off_end $chain $scan_sync_first_stages]
    if {[llength $chain] > $scan_chain_limit} {
        error "scan_stitch: chain $index holds [llength $chain] flops, over $scan_chain_limit"
    }
    stitch_scan_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
    puts "scan_stitch: chain $index from scan_in\[$index\] to scan_out\[$index\] through [llength $chain] flops"
    incr index
}

# Save
write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
puts "scan_stitch: wrote $results/scan_stitch.odb"
