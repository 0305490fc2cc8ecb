# Lane final views

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/route_settings.tcl
source flow/lane/cts_settings.tcl
set open_database $::env(FLOW_RESULTS)/eco.odb
source flow/common/libraries.tcl
source flow/common/rc_corners.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
source flow/lane/clock_latency.tcl
set_propagated_clock [all_clocks]
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Save the layout
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_sdc $results/final.sdc
puts "final: wrote $results/final.odb, final.def, final.v and final.sdc"

# List the spare cells
source flow/common/spares.tcl
puts "final: [write_spare_list $results/spares.txt] spare cells listed in $results/spares.txt"

# Ground the fill
# The database and the DEF above keep the fill as fill, and this session alone turns it into grounded wires,
# so that the parasitics and every view made from them count it.
source flow/common/fill_parasitics.tcl
puts "final: [ground_fill] fill shapes grounded for extraction"

# Extract
# The nominal file is the hand-off view, and the reports read its copies of the slow and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_rc_corners $results/final.spef

# Report timing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
foreach corner {slow fast} {
    puts "final: setup and hold at the $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
puts "final: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
 tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
puts "final: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

# Report the clock tree
# The lane's share of insertion and its skew are targets that sign-off does not measure, so each result
# goes to a report that the clock check of the make include reads.
set macro_pins [macro_clock_pins $macro_masters $macro_clock_pin_names]
set targets [open $reports/clock_targets.txt w]
foreach corner {slow fast} {
    set summary [latency_summary $corner $macro_pins]
    print_latencies final $summary
    set largest [tcl::mathfunc::max [lindex [dict get $summary registers] 3] [lindex [dict get $summary macros] 3]]
    foreach {key value limit} [list lane_clock_insertion $largest $lane_insertion_limit \
            lane_clock_skew [dict get $summary skew] $lane_skew_limit] {
        puts $targets [format "%s %s %s %.3f %.3f" $key $corner [expr {$value <= $limit ? "PASS" : "FAIL"}] $value $limit]
    }
}
close $targets
report_clock_skew -corner slow
report_clock_skew -corner fast

# Report the cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master getName] in $fill_cells} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
puts [format "final: %d cells besides the macros and fill, %.0f um2, fill %.0f um2" $cells $cell_area $fill_area]
report_design_area
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "final: $antennas antenna violations"
