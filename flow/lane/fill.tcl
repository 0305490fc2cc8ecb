# Lane fill

source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/route_global.odb
source flow/common/libraries.tcl
set results $::env(FLOW_RESULTS)

# Fill the rows
# Fill goes in before detailed routing, so the router sees every cell's Metal1.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the fill
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { incr count }
}
puts "fill: $count fill cells"

# Save
write_db $results/fill.odb
write_def $results/fill.def
puts "fill: wrote $results/fill.odb"
