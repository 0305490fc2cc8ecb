# Lane global placement

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
set open_database $::env(FLOW_RESULTS)/pdn.odb
source flow/common/libraries.tcl
source flow/common/timing_setup.tcl
set results $::env(FLOW_RESULTS)

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer the ports
buffer_ports -inputs -outputs

# Place
global_placement -timing_driven -routability_driven -density $place_density
report_design_area

# Save
write_db $results/place_global.odb
write_def $results/place_global.def
puts "place_global: wrote $results/place_global.odb"
