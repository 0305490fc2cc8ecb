# Lane power grid

source flow/lane/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/scan_swap.odb
source flow/common/libraries.tcl
set results $::env(FLOW_RESULTS)

# Supply nets
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Metal1 rails, upright Metal4 straps beside the macros and Metal5 straps across the whole lane.
# The Metal5 straps are the lane's supply pins, where the top's TopMetal1 straps land.
define_pdn_grid -name core_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}

# Macro grid
# The macros' supply pins run upright on Metal4 and join the Metal5 straps that cross them.
define_pdn_grid -name macro_grid -macro -cells $macro_masters -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}

# Build
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Block Metal2 to Metal4 over the macros
# The macros leave gaps in their Metal4 obstruction, but signals cross them on Metal5 alone and run
# north in the spine, so no wire passes over the arrays. The blockage also closes the margin west of them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] 0 [$box yMin] [$box xMax] [$box yMax]
    }
}

# Save
write_db $results/pdn.odb
write_def $results/pdn.def
puts "pdn: wrote $results/pdn.odb"
