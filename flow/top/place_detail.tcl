# Top repair and detailed placement

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
set open_database $::env(FLOW_RESULTS)/scan_stitch.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/timing_setup.tcl
source flow/top/islands.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Pull the port buffers to their pins
puts "place_detail: [pull_port_buffers] port buffers pulled to their pins"

# Repair slew, load and fanout
# Repeaters that land inside an island join it and the rest stay in the bus channels. scan_en gets its
# buffer tree here.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
puts "place_detail: [join_islands_in_place] repair cells joined their islands"
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Repair hold
repair_timing -hold -hold_margin $hold_margin
puts "place_detail: [join_islands_in_place] repair cells joined their islands"
detailed_placement
check_placement -verbose

# Save the placement
global_connect
write_db $results/place_detail.odb
write_def $results/place_detail.def
write_verilog $results/place_detail.v
puts "place_detail: wrote $results/place_detail.odb"

# Worst and total slack of one path group
proc group_slack {group delay corner} {
    sta::with_output_to_variable text \
        [list report_checks -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 100000 -format end]
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    list $worst $total
}

# Report the cells
set cells 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "place_detail: %d cells of the top, %.0f um2" $cells $area]
report_cell_usage > $reports/place_cells.rpt

# Report each island
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
            set used [expr {$used + ([$inst_box xMax] - [$inst_box xMin]) * double([$inst_box yMax] - [$inst_box yMin])}]
        }
    }
    set box_area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    puts [format "place_detail: island %-5s %5d cells of its own, %.1f%% of its rows used" [$region getName] \
        [llength [[lindex [$region getGroups] 0] getInsts]] [expr {100.0 * $used / $box_area}]]
}

# Report timing
# Clocks are still ideal, so the gate enables do not yet lose the insertion delay of the gated branches.
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/place_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/place_hold_slow.rpt
set gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gate_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] }
}
report_checks -path_delay max -corner slow -to [concat {*}$gate_pins] -endpoint_path_count 1 -group_path_count 10 > $reports/place_gate_enables.rpt
sta::with_output_to_variable text \
    [list report_checks -path_delay max -corner slow -to [concat {*}$gate_pins] -group_path_count 1 -format end]
regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)} $text -> gate_slack
puts "place_detail: gate enables  setup wns $gate_slack ns with ideal clocks (slow)"
foreach group {core_clk net_clk {path delay}} {
    lassign [group_slack $group max slow] setup_worst setup_total
    lassign [group_slack $group min fast] hold_worst hold_total
    set hold [expr {$hold_worst eq "" ? "no hold check" : [format "hold wns %s ns, tns %.3f ns" $hold_worst $hold_total]}]
    puts [format "place_detail: %-11s setup wns %s ns, tns %.3f ns (slow); %s (fast)" $group $setup_worst $setup_total $hold]
}

# Trial global route
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/route_setup.rpt
foreach group {core_clk net_clk} {
    lassign [group_slack $group max slow] setup_worst setup_total
    puts [format "place_detail: %-11s routed setup wns %s ns, tns %.3f ns (slow)" $group $setup_worst $setup_total]
}
write_db $results/route_trial.odb
