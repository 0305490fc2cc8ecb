# Top fill

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/route_global.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
set results $::env(FLOW_RESULTS)
set block [ord::get_db_block]

# Fill the rows
# Fill goes in before detailed routing, so the router sees every cell's Metal1.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the fill and the empty sites
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { incr count }
}
puts "fill: $count fill cells"

# Save
write_db $results/fill.odb
write_def $results/fill.def
puts "fill: wrote $results/fill.odb"
