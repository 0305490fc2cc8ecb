# Lane global route

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/cts.odb
source flow/common/libraries.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)
source flow/lane/cts_settings.tcl
source flow/lane/route_procs.tcl
tool_extraction_rules $platform_dir/rcx_patterns.rules
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Open the macro pin edges
# The blockages over the macros cover the pins on their edges, and the router counts every wire into such a
# pin as a short. Each blockage is cut back from the pin edge of its macro.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clearance [expr {round($pin_edge_clearance * $dbu)}]
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set inst
}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach inst $macros {
        set macro_box [$inst getBBox]
        if {[$box yMin] != [$macro_box yMin] || [$box yMax] != [$macro_box yMax]} continue
        set y_min [$box yMin]
        set y_max [$box yMax]
        if {[$inst getOrient] eq "R0"} { incr y_min $clearance } else { incr y_max -$clearance }
        set layer [$box getTechLayer]
        set x_min [$box xMin]
        set x_max [$box xMax]
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
        break
    }
}

# Route
# Without -allow_congestion the route fails where the tracks run out, which stops the flow before detailed
# routing.
global_route -congestion_report_file $reports/route_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -verbose
estimate_parasitics -global_routing
puts "route_global: routed setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
 tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns before repair"

# Repair on the routes
# Slew and load keep a margin, because sign-off reads the slow corner with 12% more wire capacitance.
# Setup repair at placement can leave a buffer driving a net of over a millimetre, whose far end sign-off
# reads slower than the flow does (ro_data[141] of lane-r07: 2.02 ns against 1.12 ns), so long nets are
# split again here.
global_route -start_incremental
repair_design -cap_margin $route_limit_margin -slew_margin $route_limit_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
restore_port_buffers route_global $port_buffer_cell
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# Repair antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route_global: $antennas antenna violations left"
check_placement -verbose

# Save
global_connect
write_db $results/route_global.odb
write_def $results/route_global.def
puts "route_global: wrote $results/route_global.odb"

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/route_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/route_hold_slow.rpt
puts "route_global: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
 tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns at the slow corner"
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_clock_skew -corner slow
report_design_area
