# Top detailed route

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/fill.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Route
# The thread count is pinned, because the router's result depends on it.
set_thread_count $route_threads
set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter $route_iterations -output_drc $reports/route_drc.rpt -verbose 1

# Count what is left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set handle [open $reports/route_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
}
puts "route_detail: $violations router violations"
set antennas [check_antennas -report_file $reports/route_detail_antennas.rpt]
puts "route_detail: $antennas antenna violations"

# Save
global_connect
write_db $results/route_detail.odb
write_def $results/route_detail.def
puts "route_detail: wrote $results/route_detail.odb"
