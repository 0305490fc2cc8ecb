# Top metal fill

source flow/top/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/route_detail.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/fill_rules.tcl
set results $::env(FLOW_RESULTS)

# Fill Metal1 to TopMetal1
# TopMetal2 carries the chip's grid and stays empty. Over the lanes only TopMetal1 is free, because each
# lane's abstract blocks Metal1 to Metal5 across the whole lane. The fill goes in ahead of the ECO, as in
# the lane, so the ECO times the wires with their fill.
write_fill_rules $results/fill_rules.json {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
density_fill -rules $results/fill_rules.json

# Count the fill
# Fill inside a lane on a layer that the lane uses would short to the lane's own metal, so it stops the flow.
set shorts 0
dict for {layer figures} [fill_summary] {
    puts [format "metal_fill: %-9s %7d shapes, %5.2f%% of the die, %d inside a lane" $layer [dict get $figures count] \
        [dict get $figures area] [dict get $figures inside]]
    incr shorts [dict get $figures inside]
}
if {$shorts > 0} { error "metal_fill: $shorts fill shapes inside a lane" }

# Save
write_db $results/metal_fill.odb
write_def $results/metal_fill.def
puts "metal_fill: wrote $results/metal_fill.odb"
