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
