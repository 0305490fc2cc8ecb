# Lane floorplan

source flow/lane/floorplan_settings.tcl
source flow/lane/pin_order.tcl
source flow/common/libraries.tcl
set results $::env(FLOW_RESULTS)

# Netlist and constraints
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source flow/common/timing_setup.tcl

# Macro column
# Macros are found by master and ordered by their bit slice, which the instance names carry.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
if {[llength $macros] != [llength $macro_orients]} {
    error "floorplan: found [llength $macros] macros of $macro_masters, the column holds [llength $macro_orients]"
}
set macro_master [[lindex $macros 0] getMaster]
set dbu [$block getDefUnits]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]

# Outline
set core_left $edge_margin_x
set core_bottom $edge_margin_y
set core_sites [expr {int(ceil(($macro_width + $spine_width) / 0.48))}]
set core_right [expr {$core_left + $core_sites * 0.48}]
set core_top [expr {$core_bottom + ($main_rows + $band1_rows + $band2_rows + 5 * $macro_slot_rows + 2 * $macro_pair_gap_rows) * $row_height}]
set die_width [expr {$core_right + $edge_margin_x}]
set die_height [expr {$core_top + $edge_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
set core_box [$block getCoreArea]
puts [format "floorplan: die %.2f x %.2f um, core from %.2f %.2f to %.2f %.2f" $die_width $die_height $core_left $core_bottom $core_right $core_top]

# Routing tracks
# The lane routes on Metal1 to Metal5 alone, on the cells' own grid of 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Place the macros
# From south to north: the main region, macros 0 and 1 back to back, band 1, macros 2 and 3, band 2, macro 4.
set row $main_rows
foreach inst $macros orient $macro_orients index {0 1 2 3 4} {
    set y [expr {$core_bottom + $row * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($core_left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: macro %d %s %s at %.2f %.2f" $index [$inst getName] $orient $core_left $y]
    incr row $macro_slot_rows
    if {$index == 0 || $index == 2} { incr row $macro_pair_gap_rows }
    if {$index == 1} { incr row $band1_rows }
    if {$index == 3} { incr row $band2_rows }
}

# Cut the rows
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Nets joined through buffers
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {[$other isSignal] && $other_net ne "NULL" && $other_net ni $found} { lappend found $other_net }
            }
        }
    }
    return $found
}

# Registers on a set of nets
proc registers_on {nets pin} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] findMTerm Q] ne "NULL"} { lappend found $inst }
        }
    }
    return $found
}

# Place the read registers at the macro pins
# rd_q takes A_DOUT with nothing in between, and the read access leaves under 2 ns of the cycle, so each
# register stands in front of its own pin. Even and odd bits take the first two rows, which leaves room
# for the larger flop that repair may choose.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo_y * $dbu)}]
    set row_dbu [expr {round($row_height * $dbu)}]
    set core_y [$core_box yMin]
    if {[$inst getOrient] eq "R0"} {
        set first_row [expr {($core_y + (([$box yMin] - $halo - $core_y) / $row_dbu - 1) * $row_dbu)}]
        set step [expr {-$row_dbu}]
    } else {
        set first_row [expr {$core_y + (([$box yMax] + $halo - $core_y + $row_dbu - 1) / $row_dbu) * $row_dbu}]
        set step $row_dbu
    }
    set placed 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        foreach flop [registers_on [buffered_nets [$iterm getNet]] D] {
            set pin_box [$iterm getBBox]
            set width [[$flop getMaster] getWidth]
            set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2 - [$core_box xMin]) / $site_width * $site_width + [$core_box xMin]}]
            set y [expr {$first_row + ($bit % 2) * $step}]
            set row_index [expr {($y - $core_y) / $row_dbu}]
            $flop setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            incr placed
        }
    }
    puts "floorplan: [$inst getName] has $placed read registers at its pins"
}

# Place the pins
set pins {}
foreach {group names} $pin_groups {
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus msb lsb]} {
            set step [expr {$msb > $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
        } else {
            lappend pins $name
        }
    }
}
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {[lsort $pins] ne $ports} {
    error "floorplan: pin_order.tcl and the netlist's ports differ"
}
set anchor [lsearch -exact $pins $pin_anchor]
set middle [expr {round($die_width / 2.0 / 0.48) * 0.48}]
foreach name $pins index [lsearch -all $pins *] {
    set x [expr {$middle + ($index - $anchor) * $pin_pitch}]
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x 0.5] -pin_size $pin_size
}
puts [format "floorplan: %d pins on the south edge from x %.2f to %.2f um" [llength $pins] [expr {$middle - $anchor * $pin_pitch}] [expr {$middle + ([llength $pins] - 1 - $anchor) * $pin_pitch}]]

# Supply connections
# The lane has one supply, so the macros' array supply VDDARRAY joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Save
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: wrote $results/floorplan.odb"
