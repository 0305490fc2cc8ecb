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

# Cells of each region
# A cell belongs to the region of the macro whose data it carries. The read side is followed forwards from
# the read registers (FIFO, select, adder and history), and the rest backwards from the cells already sorted
# (correlator, write data, macro controls). A cell that two regions reach at the same depth, the port
# buffers and the input registers belong to the main region.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend macros [list [$inst getName] $inst] }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
set side_pins {CLK SCD SCE A_CLK B_CLK}
set region_of [dict create]
foreach inst $macros region $macro_regions { dict set region_of $inst $region }

proc is_register {inst} { expr {[[$inst getMaster] findMTerm CLK] ne "NULL"} }

# Port cells and input registers
set pinned [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $side_pins} continue
        set inst [$iterm getInst]
        dict set region_of $inst main
        dict set pinned $inst 1
        if {[$bterm getIoType] ne "INPUT"} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [is_register [$load getInst]]} {
                    dict set region_of [$load getInst] main
                    dict set pinned [$load getInst] 1
                }
            }
        }
    }
}

# Read registers
set read_registers {}
foreach inst $macros region $macro_regions {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop ne $inst && ![dict exists $region_of $flop]} {
                dict set region_of $flop $region
                lappend read_registers $flop
            }
        }
    }
}

# Follow the netlist
proc spread_regions {front direction} {
    set forward [expr {$direction eq "forward"}]
    while {[llength $front]} {
        set reached [dict create]
        foreach inst $front {
            set region [dict get $::region_of $inst]
            foreach iterm [$inst getITerms] {
                if {($forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]) || [[$iterm getMTerm] getName] in $::side_pins} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    if {($forward ? ![$other isInputSignal] : ![$other isOutputSignal]) || [[$other getMTerm] getName] in $::side_pins} continue
                    set next [$other getInst]
                    if {![dict exists $::region_of $next]} { dict lappend reached $next $region }
                }
            }
        }
        set front [dict keys $reached]
        dict for {inst regions} $reached {
            set regions [lsort -unique $regions]
            dict set ::region_of $inst [expr {[llength $regions] == 1 ? $regions : "main"}]
        }
    }
}
spread_regions $read_registers forward
spread_regions [dict keys $region_of] backward

# Move registers between regions
# A cell follows when every load that it drives has moved. The port buffers and input registers stay at the
# pins.
foreach {pattern from to} $region_moves {
    set moved 0
    dict for {inst region} $region_of {
        if {$region in $from && ![$inst isFixed] && [is_register $inst] &&
            [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            dict set region_of $inst $to
            incr moved
        }
    }
    for {set changed 1} {$changed} {} {
        set changed 0
        dict for {inst region} $region_of {
            if {$region ni $from || [$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $pinned $inst]} continue
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal] || [[$load getMTerm] getName] in $side_pins} continue
                    incr loads
                    set other [$load getInst]
                    if {![dict exists $region_of $other] || [dict get $region_of $other] ne $to} { incr outside }
                }
            }
            if {$loads && !$outside} {
                dict set region_of $inst $to
                incr moved
                set changed 1
            }
        }
    }
    puts "place_global: $moved cells of $pattern moved from [join $from { and }] to $to"
}

# Size the regions
# Each region is a slab of the core across its full width. The main region's slab holds the spine beside
# macros 0 and 1, where the signals between the regions pass, and its few cells stay near the south edge.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height_dbu [expr {round($row_height * $dbu)}]

# The placer refuses slabs that fill every row, even with no free cell left outside them (GPL-0303), so the
# top row of the core stays out of band 2.
proc slab_edge {edge} {
    set core [[ord::get_db_block] getCoreArea]
    if {$edge eq "south"} { return [$core yMin] }
    if {$edge eq "north"} { return [expr {[$core yMax] - $::row_height_dbu}] }
    set top [[[lindex $::macros $edge] getBBox] yMax]
    expr {[$core yMin] + ($top - [$core yMin] + $::row_height_dbu - 1) / $::row_height_dbu * $::row_height_dbu}
}
set slabs [dict create]
dict for {name edges} $region_slabs {
    dict set slabs $name [lmap edge $edges {slab_edge $edge}]
}
set cell_area [dict create main 0.0 band1 0.0 band2 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![dict exists $region_of $inst]} { dict set region_of $inst main }
    if {[$inst isFixed]} continue
    set name [dict get $region_of $inst]
    dict set cell_area $name [expr {[dict get $cell_area $name] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Fence the regions
set groups [dict create]
dict for {name span} $slabs {
    lassign $span low high
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
    $region setRegionType INCLUSIVE
    dict set groups $name [odb::dbGroup_create $region $name]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMin] < $high} { set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu / $dbu}] }
    }
    puts [format "place_global: region %-5s from %7.2f to %7.2f um, %6.0f um2 of cells in %6.0f um2 of rows (%.1f%%)" $name \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [dict get $cell_area $name] $rows \
        [expr {100.0 * [dict get $cell_area $name] / $rows}]]
}

# The placer wants every instance in a group once the slabs fill the core. The macros and the read
# registers are fixed, and join the slab that holds their centre.
foreach inst [$block getInsts] {
    set name [expr {[dict exists $region_of $inst] ? [dict get $region_of $inst] : "main"}]
    if {[$inst isFixed]} {
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        dict for {slab span} $slabs { if {$y >= [lindex $span 0] && $y < [lindex $span 1]} { set name $slab } }
    }
    [dict get $groups $name] addInst $inst
}

# Place
global_placement -timing_driven -routability_driven -density $place_density
report_design_area

# Drop the regions
# Repair and the clock tree add cells of no group, which could stand nowhere once the slabs fill the core.
# The placed cells keep their slabs, because the later stages only legalize.
dict for {name group} $groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Save
write_db $results/place_global.odb
write_def $results/place_global.def
puts "place_global: wrote $results/place_global.odb"
