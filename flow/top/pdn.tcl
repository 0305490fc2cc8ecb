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

# Thin the band's via stacks
# A stack from a TopMetal1 strap to a rail blocks Metal3 and Metal5 at every row, right where the band's
# buses run east and west, and the global route overflows at those columns. Each net's rails lie on every
# second row edge. Each strap pair keeps its stacks on one rail of its net in stack_row_step, shifted by one
# rail from pair to pair, so a column blocks a few rows only and every rail still meets a stack every
# stack_row_step pairs. A rail's drop over that span stays well under 1 mV.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_bottom [[$block getCoreArea] yMin]
set band_top [expr {$core_bottom + round($band_rows * $row_height * $dbu)}]
set stack_layers {Metal2 Metal3 Metal4 Metal5}
# A strap whose kept rows hold no stack at all keeps every stack.
set doomed [dict create]
set kept [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yCenter] > $band_top} continue
            if {![$box isVia] && [[$box getTechLayer] getName] ni $stack_layers} continue
            set pair [expr {int(floor(([$box xCenter] / double($dbu) - $strap_offset) / $strap_pitch))}]
            set strap "$net_name $pair"
            set row [expr {int(floor(([$box yCenter] - $core_bottom) / ($row_height * $dbu)))}]
            set rail [expr {$row / 2}]
            if {($rail + $pair) % $stack_row_step != 0} {
                dict lappend doomed $strap $box
            } elseif {[$box isVia]} {
                dict incr kept $strap
            }
        }
    }
}
set removed 0
dict for {strap boxes} $doomed {
    if {![dict exists $kept $strap]} continue
    foreach box $boxes {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "pdn: $removed shapes of the band's stacks removed"
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Save
write_db $results/pdn.odb
write_def $results/pdn.def
puts "pdn: wrote $results/pdn.odb"
