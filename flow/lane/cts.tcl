# Lane clock tree

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/cts_settings.tcl
set open_database $::env(FLOW_RESULTS)/place_detail.odb
source flow/common/libraries.tcl
source flow/common/timing_setup.tcl
source $::env(FLOW_HOOKS)
source flow/lane/clock_latency.tcl
source flow/lane/route_procs.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# Root the macro branch
# The macros' clock pins get a buffer of their own beside the clock pin, and their tree is built apart from
# the register tree. It has three levels where the register tree has six, so the macros are clocked early.
set block [ord::get_db_block]
set macro_pins [macro_clock_pins $macro_masters $macro_clock_pin_names]
set clock_port [$block findBTerm clk]
set clock_net_name [[$clock_port getNet] getName]
set dbu [$block getDefUnits]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$port_box yMax] / double($dbu) + 2 * $row_height}]
set macro_root [insert_buffer -load_pins $macro_pins -buffer_cell $macro_root_cell \
    -buffer_name clock_macro_root -net_name clock_macro -location [list $root_x $root_y]]
set macro_net [get_full_name [get_nets -of_objects [get_pins -of_objects $macro_root -filter "direction == output"]]]
puts "cts: [llength $macro_pins] macro clock pins on $macro_net"

# Place the local gates
# A latch-based gate hung on a leaf of the register tree would clock its bank a gate and a branch late, so
# each gate stands at the centre of its bank and takes its clock from a driver of its own at the clock pin.
set local_gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $local_gate_masters} continue
    set inst
}]
set gated_nets {}
set gated_root NULL
if {[llength $local_gates]} {
    foreach gate $local_gates {
        set net [[$gate findITerm GCLK] getNet]
        lappend gated_nets [$net getName]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $gate setPlacementStatus PLACED
    }
    detailed_placement
    set gate_pins [lmap gate $local_gates { get_pins [$gate getName]/CLK }]
    set gated_root [insert_buffer -load_pins $gate_pins -buffer_cell $gated_root_cell \
        -buffer_name clock_gated_root -net_name clock_gated -location [list $root_x $root_y]]
    set gated_net [get_full_name [get_nets -of_objects [get_pins -of_objects $gated_root -filter "direction == output"]]]
    puts "cts: [llength $local_gates] local gates on $gated_net"
}

# Build the trees
# The gated branch's root drives its few gates unbuffered, so that every bank comes early and can be padded.
set tree_nets [list $clock_net_name $macro_net]
if {$gated_root ne "NULL"} { lappend tree_nets {*}$gated_nets }
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size \
    -apply_ndr $cts_apply_ndr -root_buf $cts_root_cell {*}[tool_cts_options $cts_max_skew]

# Tap the macro branch at the clock pin
# The tree builder takes the branch root for a register and hangs it on a leaf of the register tree, so its
# input is moved back to the net of the clock pin, ahead of the register tree.
set root_input [lindex [get_pins -of_objects $macro_root -filter "direction == input"] 0]
set root_iterm [[$block findInst [get_full_name $macro_root]] findITerm [get_property $root_input name]]
$root_iterm disconnect
$root_iterm connect [$clock_port getNet]
if {$gated_root ne "NULL"} {
    set root_input [lindex [get_pins -of_objects $gated_root -filter "direction == input"] 0]
    set root_iterm [[$block findInst [get_full_name $gated_root]] findITerm [get_property $root_input name]]
    $root_iterm disconnect
    $root_iterm connect [$clock_port getNet]
}
estimate_parasitics -placement
set summary [latency_summary slow $macro_pins]
print_latencies cts $summary

# Balance the macros and the gated banks
# The macro nearest the root and each gated bank come early. Pads bring each macro to the latest one and each
# bank to the free registers' mean, and the macro advance then counts from balanced means.
balance_macros $macro_masters $macro_clock_pin_names
if {$gated_root ne "NULL"} { balance_gates $local_gates $macro_pins }
set summary [latency_summary slow $macro_pins]

# Set the macro advance
# A buffer after the branch root delays every macro alike, and a buffer ahead of the register tree delays
# every register alike. Either is added until the advance lies within its tolerance.
set branch_roots [list [get_full_name $macro_root]]
if {$gated_root ne "NULL"} { lappend branch_roots [get_full_name $gated_root] }
set register_roots [lmap pin [get_pins -of_objects [get_nets $clock_net_name] -filter "direction == input"] {
    if {[get_full_name [get_property $pin instance]] in $branch_roots} continue
    set pin
}]
set pads 0
while {abs([dict get $summary advance] - $macro_advance) > $macro_advance_tolerance && $pads < $macro_pad_limit} {
    if {[dict get $summary advance] > $macro_advance} {
        insert_buffer -net $macro_net -buffer_cell $macro_pad_cell -buffer_name clock_macro_pad -net_name clock_macro_pad
        set side macro
    } else {
        insert_buffer -load_pins $register_roots -buffer_cell $register_pad_cell \
            -buffer_name clock_register_pad -net_name clock_register_pad
        set side register
    }
    incr pads
    estimate_parasitics -placement
    set summary [latency_summary slow $macro_pins]
    puts [format "cts: pad %d on the %s side, advance now %.3f ns" $pads $side [dict get $summary advance]]
}
if {abs([dict get $summary advance] - $macro_advance) > $macro_advance_tolerance} {
    puts [format "cts: WARNING the macros are %.3f ns early, planned %.3f ns" [dict get $summary advance] $macro_advance]
}
if {$gated_root ne "NULL"} { balance_gates $local_gates $macro_pins }

detailed_placement

# Read the constraints again
# The port budgets count from the mean clock arrival, which is known once the tree stands.
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
# Both corners are loaded, so hold is repaired at the fast and the slow corner together.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
restore_port_buffers cts $port_buffer_cell
detailed_placement
check_placement -verbose

# Save
global_connect
write_db $results/cts.odb
write_def $results/cts.def
puts "cts: wrote $results/cts.odb"

# Report the tree
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
foreach corner {slow fast} {
    set summary [latency_summary $corner $macro_pins]
    print_latencies cts $summary
    if {$corner eq "slow"} {
        set largest [tcl::mathfunc::max [lindex [dict get $summary registers] 3] [lindex [dict get $summary macros] 3]]
        if {$largest > $lane_insertion_limit} {
            puts [format "cts: WARNING insertion %.3f ns is over the lane's %.1f ns" $largest $lane_insertion_limit]
        }
        if {[dict get $summary skew] > $lane_skew_limit} {
            puts [format "cts: WARNING skew %.3f ns is over the lane's %.1f ns" [dict get $summary skew] $lane_skew_limit]
        }
    }
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/cts_hold_slow.rpt
puts "cts: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_design_area
