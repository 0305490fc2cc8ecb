# Lane metal fill

source flow/lane/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/route_detail.odb
source flow/common/libraries.tcl
source flow/common/fill_rules.tcl
set results $::env(FLOW_RESULTS)

# Fill Metal1 to Metal5
# TopMetal1 and above are left to the top, whose straps pass over the lane. The fill goes in ahead of the
# ECO, which then times the wires with their fill and repairs what it costs. Placed after the ECO in trials,
# the fill took 25 to 41 ps of setup slack unseen, and once left the lane 30 ps under the ECO's margin.
write_fill_rules $results/fill_rules.json {Metal1 Metal2 Metal3 Metal4 Metal5}
density_fill -rules $results/fill_rules.json

# Count the fill
# Fill on a macro's own layers over the macro would short to its metal, so it stops the flow.
set shorts 0
dict for {layer figures} [fill_summary] {
    puts [format "metal_fill: %-9s %7d shapes, %5.2f%% of the die, %d over a macro" $layer [dict get $figures count] \
        [dict get $figures area] [dict get $figures inside]]
    incr shorts [dict get $figures inside]
}
if {$shorts > 0} { error "metal_fill: $shorts fill shapes over a macro" }

# Save
write_db $results/metal_fill.odb
write_def $results/metal_fill.def
puts "metal_fill: wrote $results/metal_fill.odb"
