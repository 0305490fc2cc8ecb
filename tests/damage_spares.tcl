# Damaged copy of a database with spare cells

# Stop without a copy
proc stop {message} {
    puts "damage: FAIL, $message"
    exit 2
}

# Check the inputs
foreach name {DAMAGE_ODB DAMAGE_LEVEL DAMAGE_CASE DAMAGE_OUT DAMAGE_USED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no input given in $name" }
}
set level $::env(DAMAGE_LEVEL)
set case $::env(DAMAGE_CASE)
if {$level ni {lane top}} { stop "DAMAGE_LEVEL is $level, not lane or top" }
if {![file isfile $::env(DAMAGE_ODB)]} { stop "missing database $::env(DAMAGE_ODB)" }
read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set cluster [dict get {lane spare_band1 top spare_packetizer_1} $level]
puts "damage: $case on $cluster of $::env(DAMAGE_ODB)"

# Find an instance or stop
proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    return $inst
}

# Lift and restore do-not-touch
# The database refuses to change the master or the connections of a do-not-touch cell or net. Each damage
# frees what it touches and holds it again afterwards, so that only the damage itself is left.
set held {}
proc free {args} {
    foreach object $args {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held $object
        }
    }
}
proc hold {} {
    foreach object $::held { $object setDoNotTouch 1 }
    set ::held {}
}

# Move a pin onto a net
proc move_pin {iterm net} {
    free [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
        free [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    hold
}

# Collect logic cells outside the clusters, in name order
# Their output nets stand in for the logic that a damaged or used spare is wired to, and their inputs for
# the loads that it takes over. Only plain gates are taken, so no clock or tie net is among them.
set logic {}
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    set inst [$block findInst $name]
    if {[string match spare_* $name] || [$inst isDoNotTouch]} continue
    if {![regexp {^sg13g2_(nand2|nor2|a21oi|o21ai|xor2)_\d+$} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL" || [$output isDoNotTouch]} continue
    lappend logic $inst
    if {[llength $logic] == 6} break
}
if {[llength $logic] < 6} { stop "fewer than 6 logic cells to wire to" }
proc logic_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
proc logic_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}
set source [lindex $logic 0]

# Take spares into the logic
# Every input goes onto the net of the first logic cell and the output onto a new net that takes one input of
# a further logic cell.
proc use_spares {suffixes} {
    set count 0
    foreach suffix $suffixes {
        set spare [inst ${::cluster}_$suffix]
        incr count
        set net [odb::dbNet_create $::block ${::cluster}_${suffix}_out]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                move_pin $iterm [logic_net $::source]
            } elseif {[$iterm isOutputSignal]} {
                move_pin $iterm $net
            }
        }
        set load [lindex $::logic $count]
        move_pin [logic_input $load] $net
        puts "damage: $::cluster/$suffix wired to [[logic_net $::source] getName] and [$load getName]"
    }
}

# Apply the damage
# A database that a metal-only change has patched already uses some spares. Its own list, given in
# DAMAGE_BASE_USED, comes first in the copy's list, so that only the damage is judged.
set used {}
if {[info exists ::env(DAMAGE_BASE_USED)] && $::env(DAMAGE_BASE_USED) ne ""} {
    set handle [open $::env(DAMAGE_BASE_USED)]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend used $line }
    }
    close $handle
}
set base_used $used
switch $case {
    unlocked {
        [inst ${cluster}_nand2_0] setPlacementStatus PLACED
    }
    moved {
        # A locked cell cannot be moved, so the move unlocks it as a placer would.
        set flop [inst ${cluster}_flop_1]
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        lassign [$flop getLocation] x y
        $flop setPlacementStatus PLACED
        $flop setLocation [expr {$x + 2 * $site}] $y
    }
    input_on_logic {
        move_pin [[inst ${cluster}_xor2_0] findITerm A] [logic_net $source]
    }
    output_load {
        set net [odb::dbNet_create $block ${cluster}_inv_0_out]
        move_pin [[inst ${cluster}_inv_0] findITerm Y] $net
        move_pin [logic_input [lindex $logic 1]] $net
    }
    master_swap {
        set cell [inst ${cluster}_nor2_0]
        free $cell
        if {![$cell swapMaster [$db findMaster sg13g2_nor2_2]]} { stop "the master swap was refused" }
        hold
    }
    tie_removed {
        set tie [inst ${cluster}_tielo_2]
        set net [[$tie findITerm L_LO] getNet]
        $tie setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbInst_destroy $tie
        $net setDoNotTouch 1
    }
    used_tied {
        set used [concat $base_used [list ${cluster}_nand2_0]]
    }
    used_unknown {
        set used [concat $base_used {spare_packetizer_99_nand2_0}]
    }
    used {
        use_spares {nand2_0 nand2_1 nor2_0 nor2_1}
        set used [concat $base_used [lmap suffix {nand2_0 nand2_1 nor2_0 nor2_1} { string cat ${cluster}_$suffix }]]
    }
    used_unlisted {
        use_spares {nand2_0 nand2_1 nor2_0 nor2_1}
    }
    used_floating {
        use_spares {nand2_0 nand2_1 nor2_0 nor2_1}
        move_pin [[inst ${cluster}_nand2_1] findITerm B] [odb::dbNet_create $block ${cluster}_floating]
        set used [concat $base_used [lmap suffix {nand2_0 nand2_1 nor2_0 nor2_1} { string cat ${cluster}_$suffix }]]
    }
    default {
        stop "no damage $case"
    }
}

# Write the copy and its used list
write_db $::env(DAMAGE_OUT)
set handle [open $::env(DAMAGE_USED) w]
puts $handle "# Used spares of the damaged copy $case"
foreach name $used { puts $handle $name }
close $handle
puts "damage: wrote $::env(DAMAGE_OUT) with [llength $used] used spares"
