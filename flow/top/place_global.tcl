# Top global placement

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
set open_database $::env(FLOW_RESULTS)/pdn.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/timing_setup.tcl
source flow/top/islands.tcl
set results $::env(FLOW_RESULTS)

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer the ports
# buffer_ports passes over test_mode, which stays under case analysis, so it gets its buffer by hand.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm test_mode] getNet] getName] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
puts "place_global: [join_islands] port buffers joined their islands"

# Keep the port buffers
# Later repair may rebuffer a port net and then remove its last buffer, which leaves a port with no buffer.
set kept 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place_global: $kept port buffers kept from repair"

# Pad the parser and the header copies
# Their own wiring is dense and runs east and west, which overflowed the band's tracks where they stood at
# the same density as the rest, so their cells take more room.
set padded {}
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /.] 0] in $padded_modules} { lappend padded [$inst getName] }
}
if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left $module_padding -right $module_padding
}
puts "place_global: [llength $padded] cells of $padded_modules padded by $module_padding sites"

# Place
# Timing weights the nets but leaves the netlist alone, because buffers that the placer adds join no island
# and would have no rows of their own.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density
report_design_area

# Save
write_db $results/place_global.odb
write_def $results/place_global.def
puts "place_global: wrote $results/place_global.odb"
