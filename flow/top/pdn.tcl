# Top power grid

source flow/top/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/scan_swap.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
set results $::env(FLOW_RESULTS)

# Supply nets
set_voltage_domain -name CORE -power VDD -ground VSS

# Band grid
# Metal1 rails under the band's rows and TopMetal1 straps over the whole die. The straps are the block's
# supply pins, where the chip grid lands, and TopMetal2 stays empty for it.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}

# Lane grid
# Each lane brings its supply up on Metal5 straps across its width, which the TopMetal1 straps cross.
define_pdn_grid -name lane_grid -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lane_grid -layers {Metal5 TopMetal1}

# Build
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Save
write_db $results/pdn.odb
write_def $results/pdn.def
puts "pdn: wrote $results/pdn.odb"
