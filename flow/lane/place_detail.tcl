# Lane repair and detailed placement

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
set open_database $::env(FLOW_RESULTS)/scan_stitch.odb
source flow/common/libraries.tcl
source flow/common/timing_setup.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Split the tie cells
# Each tied pin gets a tie cell beside it, so that no tie net runs along a macro edge. The spare clusters'
# ties are fixed and their nets are under dont_touch, and the repair leaves such a tie with all its loads
# (RSZ-9924). The stage stops if a spare tie net changes all the same.
proc spare_tie_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match spare_*_tie* [$net getName]]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set spare_ties [spare_tie_pins]
repair_tie_fanout
if {[spare_tie_pins] ne $spare_ties} { error "place_detail: the tie repair changed the spare tie nets" }
puts "place_detail: [dict size $spare_ties] spare tie nets kept whole"
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design -max_wire_length $max_wire_length
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Repair hold
# The macros ask 1.02 to 1.16 ns of hold at the slow corner, far more than the tree will skew, so their
# inputs are padded now with ideal clocks, and the cell count of the placement includes those cells.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
if {[spare_tie_pins] ne $spare_ties} { error "place_detail: repair changed the spare tie nets" }

# Save the placement
global_connect
write_db $results/place_detail.odb
write_def $results/place_detail.def
write_verilog $results/place_detail.v
puts "place_detail: wrote $results/place_detail.odb"

# Report the placement
estimate_parasitics -placement
report_design_area
report_cell_usage > $reports/place_cells.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/place_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/place_hold_slow.rpt
set cells 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "place_detail: %d cells besides the macros, %.0f um2" $cells $cell_area]
puts "place_detail: placed setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns at the slow corner"
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only

# Trial global route
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/route_hold_fast.rpt
puts "place_detail: routed setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns at the slow corner"
report_checks -path_delay min -corner fast -format slack_only
write_db $results/route_trial.odb
