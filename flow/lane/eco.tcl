# Lane timing ECO

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/route_settings.tcl
source flow/lane/cts_settings.tcl
set open_database $::env(FLOW_RESULTS)/metal_fill.odb
source flow/common/libraries.tcl
source flow/common/rc_corners.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/lane/route_procs.tcl
source flow/common/spares.tcl
source flow/common/fill_parasitics.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
set work $results/eco
file mkdir $reports $work
set_thread_count $route_threads
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires
# The nominal file stays beside the copies that each corner reads. The metal fill is grounded for the
# extraction, as in the final stage, and is fill again after it.
proc extract_routed {spef} {
    ground_fill
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_rc_corners $spef
    restore_fill
}

# Faults left on the extracted wires
proc timing_faults {setup_margin hold_margin} {
    set faults {}
    set setup [sta::format_time [sta::worst_slack_cmd max] 4]
    set hold [sta::format_time [sta::worst_slack_cmd min] 4]
    if {$setup < $setup_margin} { lappend faults [format "setup %.3f ns" $setup] }
    if {$hold < $hold_margin} { lappend faults [format "hold %.3f ns" $hold] }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
            fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} { lappend faults "$count $kind" }
    }
    set ports [llength [unbuffered_ports]]
    if {$ports > 0} { lappend faults "$ports ports without a buffer" }
    puts [format "eco: setup wns %.3f ns, hold wns %.3f ns, faults: %s" $setup $hold \
        [expr {[llength $faults] ? [join $faults {, }] : "none"}]]
    return $faults
}

extract_routed $work/before.spef
set faults [timing_faults $eco_setup_margin $eco_hold_margin]

# Repair in place
# Fill cells and metal fill are taken out for the new cells and wires, the touched nets are routed again,
# and the rows and layers are filled anew with the rules that the metal fill stage wrote.
# A second round starts from the extracted wires of the first, because the repair judges its new buffers
# on estimates, and one round left the select lines of the accumulator 1.2 ns short (lane-r10).
if {![llength $faults]} { puts "eco: nothing to repair" }
for {set round 1} {$round <= $eco_rounds && [llength $faults]} {incr round} {
    foreach fill [[ord::get_db_block] getFills] { odb::dbFill_destroy $fill }
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin $route_limit_margin -slew_margin $route_limit_margin -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    restore_port_buffers eco $port_buffer_cell
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $reports/eco_drc.rpt -verbose 1
    lassign [net_markers $reports/eco_drc.rpt] on_nets markers
    if {$on_nets > 0} { error "eco: $on_nets router markers on routed nets" }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    density_fill -rules $results/fill_rules.json
    extract_routed $work/after.spef
    set faults [timing_faults $eco_setup_margin $eco_hold_margin]
}

# Check antennas
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations"

# Check the spare clusters
# No later stage adds, removes or resizes a cell, so the spares are checked here, after the last repair.
set broken [spare_faults $spare_clusters]
foreach fault $broken { puts "eco: spare fault: $fault" }
if {[llength $broken]} { error "eco: [llength $broken] faults in the spare clusters" }
puts "eco: [llength [spare_insts]] spare cells in [expr {[llength $spare_clusters] / 3}] clusters, as they were made"

# Save
write_db $results/eco.odb
write_def $results/eco.def
puts "eco: wrote $results/eco.odb"
