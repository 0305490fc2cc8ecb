# Lane detailed route

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/fill.odb
source flow/common/libraries.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/lane/route_procs.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Route
# The thread count is pinned, because the router's result depends on it.
set_thread_count $route_threads
set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter $route_iterations -output_drc $reports/route_drc.rpt -verbose 1

# Check the markers left
lassign [net_markers $reports/route_drc.rpt] on_nets markers
puts "route_detail: $markers markers left, $on_nets of them on routed nets"
if {$on_nets > 0} {
    error "route_detail: $on_nets router markers on routed nets"
}

# Check antennas
set antennas [check_antennas -report_file $reports/route_detail_antennas.rpt]
puts "route_detail: $antennas antenna violations"

# Save
global_connect
write_db $results/route_detail.odb
write_def $results/route_detail.def
puts "route_detail: wrote $results/route_detail.odb"
