# Interval bound patch: route the touched nets

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/route_settings.tcl
set open_database $::env(FLOW_RESULTS)/eco_patch.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/fill_rules.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
set work $results/eco
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the patch
set handle [open $work/touched_nets.txt]
set touched {}
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    lappend touched $net
}
close $handle
puts "route: [llength $touched] nets of the patch"

# Routing layers
# The patch's wires stay on Metal1 to Metal4, which the wires that it removes use already, so that the masks
# above keep the base's shapes. Nets that make way near the spares keep to Metal2 to Metal4.
set_thread_count $route_threads
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_net_routing -layers Metal2-Metal4 [lmap net $touched { $net getName }]

# Route the touched nets again
# Every wire of a touched net goes, since its pins have changed, and the router loads all other wires as
# they are.
global_route -start_incremental
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "route: $destroyed wires taken out"
file delete -force $reports/eco_route_drc.rpt
# Hold every other net
# The router moves sound wires of other nets to make way, so for the detailed route each other routed net
# becomes a special net whose shapes stand as fixed special wires, with its own wire set aside. Afterwards
# the special wires go and each net takes its own wire back, unchanged.
proc hold_nets {nets} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set origin_x [expr {[$box xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$box yMin] - [[$via getBBox] yMin]}]
                foreach via_box [$via getBoxes] {
                    odb::dbSBox_create $swire [$via_box getTechLayer] [expr {$origin_x + [$via_box xMin]}] \
                        [expr {$origin_y + [$via_box yMin]}] [expr {$origin_x + [$via_box xMax]}] \
                        [expr {$origin_y + [$via_box yMax]}] NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire $swire
    }
    return $held
}

proc release_nets {held} {
    foreach {net wire swire} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# Free the neighbourhood of the used spares
# Wires of other nets on Metal1 and Metal2 over a used spare's pins can shut them in, so the signal nets with
# such a wire close to those pins stay free to make way, and the fill of the patch's layers leaves those
# boxes. Clock nets stay held.
set margin [expr {round(1.5 * $dbu)}]
set zones {}
set handle [open $work/used_spares.txt]
foreach name [split [string trim [read $handle]] \n] {
    if {[string match #* $name]} continue
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
close $handle

proc in_zones {box zones} {
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
    }
    return 0
}

set others {}
set freed {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {$net in $touched || [$net getWire] eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend others $net
        continue
    }
    set near 0
    if {[in_zones [[$net getWire] getBBox] $zones]} {
        $shapes begin [$net getWire]
        while {!$near && [$shapes next $shape]} {
            set layers [expr {[$shape isVia] ? [list [[[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getBottomLayer] getName]] : [list [[$shape getTechLayer] getName]]}]
            if {[lindex $layers 0] in {Metal1 Metal2}} { set near [in_zones [$shape getBox] $zones] }
        }
    }
    # A net with wire above Metal4 stays held, so that the masks above the patch's layers keep their shapes
    if {$near} {
        $shapes begin [$net getWire]
        while {$near && [$shapes next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} { set near 0 }
            if {[$shape isVia] && [[[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getTopLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} { set near 0 }
        }
    }
    if {$near} { lappend freed $net } else { lappend others $net }
}
set cleared 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4} && [in_zones [$fill getRect] $zones]} {
        odb::dbFill_destroy $fill
        incr cleared
    }
}
if {[llength $freed]} { set_net_routing -layers Metal2-Metal4 [lmap net $freed { $net getName }] }
set held [hold_nets $others]
puts "route: [llength $others] routed nets held in place, [llength $freed] beside the used spares free to move"
puts "route: $cleared fill shapes cleared beside the used spares"
detailed_route -droute_end_iter $route_iterations -output_drc $reports/eco_route_drc.rpt -verbose 1
release_nets $held
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set handle [open $reports/eco_route_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
}
puts "route: $violations router violations"

# Take the fill out where the new wires pass
# A fill shape goes where it lies closer to a wire of a touched net on its layer than the fill rules allow.
# Each window around the shapes taken out is then filled again with the same rules.
proc wire_boxes {nets} {
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend boxes [$layer getName] [$shape getBox]
                }
            } else {
                lappend boxes [[$shape getTechLayer] getName] [$shape getBox]
            }
        }
    }
    return $boxes
}

set wires [wire_boxes $touched]
set removed 0
set windows {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $fill_rules $layer]} continue
    set keep [expr {round([dict get $fill_rules $layer to_metal] * $dbu)}]
    set box [$fill getRect]
    foreach {wire_layer wire_box} $wires {
        if {$wire_layer ne $layer} continue
        if {[$box xMin] - $keep < [$wire_box xMax] && [$box xMax] + $keep > [$wire_box xMin]
                && [$box yMin] - $keep < [$wire_box yMax] && [$box yMax] + $keep > [$wire_box yMin]} {
            lappend windows $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "route: $removed fill shapes taken out beside the new wires"

# Fill again
# Only the layers that lost fill, only inside windows of the shapes taken out grown by one fill pitch.
write_fill_rules $work/fill_rules.json [lsort -unique [dict keys $windows]]
set refill_windows {}
foreach {layer box} $windows {
    lassign $box x0 y0 x1 y1
    set grow [expr {round(2 * [dict get $fill_rules $layer to_fill] * $dbu)}]
    lappend refill_windows [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}
set before [llength [$block getFills]]
foreach box [lsort -unique $refill_windows] {
    density_fill -rules $work/fill_rules.json -area [lmap value $box { expr {$value / double($dbu)} }]
}
puts "route: [expr {[llength [$block getFills]] - $before}] fill shapes added in [llength [lsort -unique $refill_windows]] windows"

# Antennas
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
puts "route: $antennas antenna violations"

# Save
# The database takes the name of the flow's timing ECO, so that the final stage of the top reads it.
global_connect
write_db $results/eco.odb
write_def $results/eco.def
puts "route: wrote $results/eco.odb"
