# Island membership of added cells

# Put every cell outside an island into the island nearest the pins it connects to
# Port buffers and scan buffers come after the floorplan and join no group, so the placer would have
# nowhere to put them but the bus channels.
proc join_islands {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        lappend regions [list [$box xMin] [$box xMax] [lindex [$region getGroups] 0]]
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set xs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} { lappend xs [lindex [$other getAvgXY] 1] }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set best {}
        foreach entry $regions {
            lassign $entry low high group
            set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
        }
        [lindex $best 1] addInst $inst
        incr joined
    }
    return $joined
}

# Put every loose cell that stands inside an island into that island
# Clock tree and repair cells are placed where they serve. One inside an island would be pushed out of its
# fence by legalization, while one in a bus channel stays there.
proc join_islands_in_place {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        lappend boxes [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        foreach {box group} $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# Island boxes in database units
# Once routing starts the fences are gone, and the boxes live on as a property of the block.
proc island_boxes {} {
    set block [ord::get_db_block]
    set boxes [dict create]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        dict set boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![dict size $boxes]} {
        set property [odb::dbStringProperty_find $block islands]
        if {$property ne "NULL"} { set boxes [$property getValue] }
    }
    return $boxes
}

# Island that holds a point, or channel
proc island_at {x y} {
    dict for {name box} [island_boxes] {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return $name }
    }
    return channel
}

# Open the fences
# Placement no longer needs them, and repair keeps its buffers out of every fence, even where the best place
# lies inside one. The boxes are kept as a property for the reports.
proc open_islands {} {
    set block [ord::get_db_block]
    set boxes [island_boxes]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    set property [odb::dbStringProperty_find $block islands]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block islands $boxes
    } else {
        $property setValue $boxes
    }
    return [dict size $boxes]
}

# Pull the port buffers to their pins
# A port buffer that the placer pulls away from its pin leaves a long wire between them, which the block's
# timing views model less exactly than flat timing does. tx_axis_tready's buffer stood 427 um from its pin,
# and the views' hold there was 16 to 37 ps off flat timing; with the input buffers pulled, tx_axis_tvalid's
# clock-to-output was 50 ps off. Each port buffer farther than the limit from its pin moves beside it and
# joins the island that it lands in.
proc pull_port_buffers {} {
    global band_rows row_height port_buffer_reach
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set band_top [expr {[$core yMin] + round($band_rows * $row_height * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]
    set pulled 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed]} continue
            lassign [$inst getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= round($port_buffer_reach * $dbu)} continue
            set width [[$inst getMaster] getWidth]
            set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max($pin_y, [$core yMin]), $band_top - $row_step)}]
            set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
            $inst setLocation $x $y
            set group [$inst getGroup]
            if {$group ne "NULL"} { $group removeInst $inst }
            set place [island_at $x $y]
            if {$place ne "channel"} { [$block findGroup $place] addInst $inst }
            incr pulled
        }
    }
    return $pulled
}
