# Scan swap and stitch by location

# Swap every flop for its scan twin and join its scan enable
# The twin has more pins than the flop, so swapMaster refuses it: the flop is made anew under its own name,
# in the place and group of the old one.
proc swap_scan_flops {scan_enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master -> plain]} continue
        set twin [$db findMaster sg13g2_s$plain]
        if {$twin eq "NULL"} { error "scan: $master has no scan twin" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SCE] connect $scan_enable_net
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        if {$group ne "NULL"} { $group addInst $flop }
        incr count
    }
    return $count
}

# Flops that carry a scan input
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Centre of an instance in database units
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops into chains by location
# The flops are cut by x into strips of equal count, one a chain. Each chain climbs its strip on the
# western half and comes back down on the eastern half, so both ends lie near the south edge.
proc order_scan_chains {flops chain_count} {
    set placed [lmap inst $flops { list {*}[inst_centre $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $up $down] { lindex $entry 2 }]
    }
    return $chains
}

# Keep a synchronizer's first stage off the end of a chain
# Such a flop may be metastable when the capture edge comes, and the scan output would pass that on.
proc move_sync_off_end {chain patterns} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set name [string map {\\ {}} [[lindex $chain $index] getName]]
        set first_stage 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set first_stage 1 }
        }
        if {!$first_stage} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
    set keeper [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $keeper]]
}

# Net that a flop's Q drives, made if Q is open
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

# Stitch one chain from its scan input port to its scan output port
# The RTL ties the scan outputs low, so the tie cell that drove the port is removed.
proc stitch_scan_chain {chain in_port out_port} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port $in_port or $out_port" }

    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_port]
        $in_term connect $previous
    }
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $inst]
    }

    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
}
