# Top global route

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/cts.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)
tool_extraction_rules $platform_dir/rcx_patterns.rules
source flow/top/islands.tcl
source flow/top/timing_report.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Open the islands
puts "route_global: fences of [open_islands] islands removed"

# Protect the lane pins
# The lanes' abstracts carry no antenna values, so the router cannot see what a long wire does to the gates
# behind a lane input, or to the top's gates behind a lane output. Each lane input gets a diode in the top
# row under its pin, and each gate that a lane drives gets one beside it.
proc add_diode {net x y} {
    global antenna_diode
    set block [ord::get_db_block]
    set index [llength [$block getInsts]]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] lane_antenna_$index]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
set band_top [expr {[[$block getCoreArea] yMin] + round($band_rows * $row_height * $dbu)}]
set pin_row_y [expr {$band_top - round(2 * $row_height * $dbu)}]
set input_diodes 0
set output_diodes 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} continue
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $pin_row_y
            incr input_diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $lane} continue
                lassign [$load getAvgXY] found x y
                add_diode $net $x $y
                incr output_diodes
            }
        }
    }
}
puts "route_global: $input_diodes diodes at lane inputs, $output_diodes at gates that the lanes drive"
global_connect
detailed_placement
check_placement -verbose

# Route
# The congestion reports are written only where congestion is left, so old ones go first.
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
# The first route ignores timing, which lets the band's buses leave the crowded upper rows. The slack that
# this costs is repaired below.
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations $route_congestion_iterations \
    -critical_nets_percentage 0 -allow_congestion -verbose
estimate_parasitics -global_routing
timing_summary route_global_before_repair $reports

# Repair on the routes
global_route -start_incremental
repair_design
# Setup repair keeps the repeaters of placement. In the first trial with spare cells it took out those of a
# 2,550 um wire from the TX FIFO's read mux to the TX stream, where the route estimate found the bare wire
# faster, and left the wire behind one sg13g2_buf_4. Sign-off timed that path about 0.5 ns slower than the
# flow, and it set the block's worst setup slack.
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# Count the overflow
# Each congested gcell edge of the report carries its overflow in tracks. A route that keeps any overflow
# stops the flow before detailed routing, and the layout is kept under another name for a look.
proc route_overflow {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set overflow 0
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $handle]] { incr overflow $tracks }
    close $handle
    return $overflow
}
set overflow [route_overflow $reports/route_congestion_repaired.rpt]

# Route again in full
# The incremental route after repair reroutes only round the touched nets, in a few passes, and can keep a
# track of overflow that a full route clears (top-r08: one gcell edge at the west side of island mux2).
if {$overflow > 0} {
    puts "route_global: overflow $overflow tracks after the incremental route, routing again in full"
    file delete -force $reports/route_congestion_repaired.rpt
    global_route -congestion_report_file $reports/route_congestion_repaired.rpt \
        -congestion_iterations $route_congestion_iterations -critical_nets_percentage 0 -allow_congestion -verbose
    estimate_parasitics -global_routing
    set overflow [route_overflow $reports/route_congestion_repaired.rpt]
}
puts "route_global: overflow $overflow tracks after repair"
if {$overflow > $route_overflow_limit} {
    write_db $results/route_global_overflow.odb
    error "route_global: the global route keeps $overflow tracks of overflow"
}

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
timing_summary route_global $reports
cell_summary route_global {}
island_summary route_global {}
