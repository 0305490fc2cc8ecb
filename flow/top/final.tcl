# Top final views

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/route_settings.tcl
source flow/top/cts_settings.tcl
set open_database $::env(FLOW_RESULTS)/eco.odb
source flow/common/libraries.tcl
source flow/common/rc_corners.tcl
source flow/top/lane_views.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/top/islands.tcl
source flow/top/clock_report.tcl
source flow/top/timing_report.tcl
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
source flow/top/spare_checks.tcl
lassign [write_spare_use $results/spares.txt] spares_used spares_free
puts "final: spare cells listed in $results/spares.txt, $spares_used used and $spares_free free"

# List the islands
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set island_table [open $reports/islands.tsv w]
puts $island_table "# island x_min y_min x_max y_max (um)"
dict for {name box} [island_boxes] {
    puts $island_table "$name [join [lmap value $box { format %.2f [expr {$value / double($dbu)}] }]]"
}
close $island_table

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

# Report timing and the clock trees
timing_summary final $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set misses [clock_report final $lane_master [dict create slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)] \
    $reports/final_clocks.rpt]
foreach miss $misses { puts "final: WARNING clock target missed: $miss" }

# Report the cells and islands
cell_summary final $fill_cells
island_summary final $fill_cells
report_design_area
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "final: $antennas antenna violations"
