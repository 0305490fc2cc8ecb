# Top timing ECO

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/metal_fill.odb
source flow/common/libraries.tcl
source flow/common/rc_corners.tcl
source flow/top/lane_views.tcl
source flow/common/fill_parasitics.tcl
set ::clock_tree_built 1
set_mode func
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]

# Time scan shift beside func
# In shift both trees carry scan_clk, so the crossings and the net-side ports become paths of one clock
# whose hold the functional constraints leave unchecked. A second mode with its own two corners lets the
# repair below keep their hold while it keeps func setup.
set_mode shift
define_scene shift_slow -mode shift -liberty [list sg13g2_stdcell_slow_1p08V_125C sst_lane_slow]
define_scene shift_fast -mode shift -liberty [list sg13g2_stdcell_fast_1p32V_m40C sst_lane_fast]
read_sdc sdc/ullapool_sst.shift.sdc
source $platform_dir/setRC.tcl
source flow/common/via_rc.tcl
set_propagated_clock [all_clocks]
set_mode func
source flow/top/timing_report.tcl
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
# Setup and hold are the worst of every scene, the shift ones among them.
proc timing_faults {setup_margin hold_margin} {
    set setup 1e9
    set hold 1e9
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set worst {}
        foreach side {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene] { get_property $path slack }]
            lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
        }
        puts [format "eco: scene %-10s setup wns %.3f ns, hold wns %.3f ns" $scene {*}$worst]
        set setup [expr {min($setup, [lindex $worst 0])}]
        set hold [expr {min($hold, [lindex $worst 1])}]
    }
    set faults {}
    if {$setup < $setup_margin} { lappend faults [format "setup %.3f ns" $setup] }
    if {$hold < $hold_margin} { lappend faults [format "hold %.3f ns" $hold] }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
            fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} { lappend faults "$count $kind" }
    }
    puts [format "eco: setup wns %.3f ns, hold wns %.3f ns, faults: %s" $setup $hold \
        [expr {[llength $faults] ? [join $faults {, }] : "none"}]]
    return $faults
}

# Router violations of a report
proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

extract_routed $work/before.spef
timing_summary eco_before $reports
set faults [timing_faults $eco_setup_margin $eco_hold_margin]
set violations [router_violations $reports/route_drc.rpt]
puts "eco: $violations router violations from the detailed route"

# Net-domain outputs in shift
# In shift the scan port budget counts from the mean arrival at the registers. The layout reads the lanes
# as blocks and leaves their registers out of that mean, while flat timing across the levels counts them,
# and its reference then lands later. The net chains' scan outputs and the transmit data outputs, on the
# compact net tree, missed output hold in shift by up to 0.12 ns there (flat timing of top-r07), with
# slack left in the layout's own view. A delay cell ahead of each of their port buffers keeps it. The
# transmit data outputs take the shorter cell: with the longer one their func setup at the slow corner fell
# to +0.061 ns in flat timing of top-r12, where their shift hold at the fast corner had 0.30 ns to spare.
set shift_delay_cell sg13g2_dlygate4sd3_1
set shift_delay_cells [dict create]
set shift_delay_ports {scan_out[22] scan_out[23] scan_out[24]}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend shift_delay_ports "tx_axis_tdata\[$bit\]"
    dict set shift_delay_cells "tx_axis_tdata\[$bit\]" sg13g2_dlygate4sd2_1
}

# Repair in place
# Fill cells and metal fill are taken out for the new cells and wires, the touched nets are routed again,
# and the rows and layers are filled anew with the rules that the metal fill stage wrote.
# A route that left violations is routed again too, even where timing is met.
if {[llength $faults] || $violations > 0 || [llength $shift_delay_ports]} {
    foreach fill [[ord::get_db_block] getFills] { odb::dbFill_destroy $fill }
    remove_fillers
    global_route -start_incremental
    foreach port $shift_delay_ports {
        set port_buffer ""
        foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
        }
        if {$port_buffer eq ""} { error "eco: no buffer drives $port" }
        foreach iterm [$port_buffer getITerms] {
            if {[$iterm isInputSignal]} { set buffer_input "[$port_buffer getName]/[[$iterm getMTerm] getName]" }
        }
        # Free the port buffer for the one new connection, then hold it again
        unset_dont_touch [get_cells [$port_buffer getName]]
        set cell [expr {[dict exists $shift_delay_cells $port] ? [dict get $shift_delay_cells $port] : $shift_delay_cell}]
        insert_buffer -buffer_cell $cell -load_pins [list $buffer_input] -buffer_name shift_delay -net_name shift_delay
        set_dont_touch [get_cells [$port_buffer getName]]
        puts "eco: $cell ahead of $buffer_input for $port"
    }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    file delete -force $reports/eco_drc.rpt
    detailed_route -droute_end_iter $route_iterations -output_drc $reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    density_fill -rules $results/fill_rules.json
    set violations [router_violations $reports/eco_drc.rpt]
    puts "eco: $violations router violations after the repair"
    extract_routed $work/after.spef
    set faults [timing_faults $eco_setup_margin $eco_hold_margin]
} else {
    puts "eco: nothing to repair"
}

# Check the spare cells
source flow/common/spares.tcl
source flow/top/clock_report.tcl
source flow/top/spare_checks.tcl
set spare_faults [top_spare_faults {} spare_clusters]
if {[llength $spare_faults]} {
    foreach fault $spare_faults { puts "eco: spare fault: $fault" }
    error "eco: [llength $spare_faults] faults in the spare clusters"
}
puts "eco: [llength [spare_insts]] spare cells in [dict size $spare_clusters] clusters, fixed and whole"

# Check antennas
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations"

# Save
write_db $results/eco.odb
write_def $results/eco.def
puts "eco: wrote $results/eco.odb"
