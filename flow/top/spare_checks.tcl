# Spare cell checks of the top

# Faults of the spare clusters
# Every cluster must still hold its cells as they were made, fixed in place, with every tied pin on a tie net
# of its own cluster that nothing else loads. A spare flop must reach its clock port through no clock gate.
# A spare named in used has been taken into the logic by a metal-only change: each of its inputs is on a
# driven net, at least one of them on logic and any other on a tie net of its own cluster, which holds that
# input constant (a MUX2 left tied low on one data input is an AND), and an output has a load. The logic
# outputs of every other spare stay open.
# The clusters found go into the variable named by clusters_var, each with the suffixes of its members.
proc top_spare_faults {used clusters_var} {
    upvar 1 $clusters_var spare_clusters
    set spare_faults {}
    set spare_clusters [dict create]
    set members {}
    foreach inst [spare_insts] {
        if {![regexp {^spare_([a-z]+)_(\d+)_(\w+)$} [$inst getName] -> place index suffix]} {
            lappend spare_faults "[$inst getName] has no cluster name"
            continue
        }
        dict lappend spare_clusters ${place}_$index $suffix
        if {[$inst getPlacementStatus] ne "LOCKED"} { lappend spare_faults "[$inst getName] is [$inst getPlacementStatus]" }
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend spare_faults "[$inst getName] is open to repair" }
        set master [[$inst getMaster] getName]
        if {[regexp {^tie(lo|hi)_\d+$} $suffix -> kind]} {
            if {$master ne "sg13g2_tie$kind"} { lappend spare_faults "[$inst getName] is a $master" }
            continue
        }
        set expected ""
        foreach {member cell tied} $::spare_members {
            if {$member eq $suffix} { lassign [list $cell $tied] expected pins }
        }
        if {$expected eq ""} {
            lappend spare_faults "[$inst getName] is no member of a cluster"
            continue
        }
        lappend members [$inst getName]
        if {$master ne $expected} { lappend spare_faults "[$inst getName] is a $master, not a $expected" }

        # Check a used spare
        if {[$inst getName] in $used} {
            set loaded 0
            set on_logic 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isInputSignal]} { set loaded 1 }
                    }
                    foreach bterm [$net getBTerms] {
                        if {[$bterm getIoType] eq "OUTPUT"} { set loaded 1 }
                    }
                }
                if {![$iterm isInputSignal]} continue
                if {$net eq "NULL"} {
                    lappend spare_faults "used spare $pin is open"
                    continue
                }
                set drivers {}
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend drivers [[[$other getInst] getMaster] getName] }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [$bterm getName] }
                }
                if {[regexp {_tie(lo|hi)_\d+_net$} [$net getName]] || [lsearch -glob $drivers sg13g2_tie*] >= 0} {
                    if {![string match spare_${place}_${index}_tie* [$net getName]]} {
                        lappend spare_faults "used spare $pin is on the tie net [$net getName] of another cluster"
                    }
                } elseif {![llength $drivers]} {
                    lappend spare_faults "used spare $pin is on [$net getName], which has no driver"
                } else {
                    set on_logic 1
                }
            }
            if {!$on_logic} { lappend spare_faults "used spare [$inst getName] has every input on a tie net" }
            if {!$loaded} { lappend spare_faults "used spare [$inst getName] drives no load" }

        # Check a free spare
        } else {
            foreach {pin value} $pins {
                set net [[$inst findITerm $pin] getNet]
                set kind [expr {$value ? "hi" : "lo"}]
                if {$net eq "NULL" || ![string match spare_${place}_${index}_tie${kind}_* [$net getName]]} {
                    lappend spare_faults "[$inst getName]/$pin is not on a tie net of its cluster"
                }
            }
            if {![[$inst getMaster] isSequential]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set pin [$inst getName]/[[$iterm getMTerm] getName]
                        lappend spare_faults "$pin drives [[$iterm getNet] getName], but the cell is not listed as used"
                    }
                }
            }
        }

        if {[[$inst getMaster] isSequential]} {
            set port [spare_clock_port [$inst findITerm CLK]]
            set wanted [expr {$place eq "net" ? "net_clk" : "core_clk"}]
            if {$port ne $wanted || [llength [clock_trace [$inst findITerm CLK]]] != 1} {
                lappend spare_faults "[$inst getName] is clocked from $port through [join [clock_trace [$inst findITerm CLK]] {, }]"
            }
        }
    }
    foreach name $used {
        if {$name ni $members} { lappend spare_faults "used spare $name is no member of a cluster" }
    }

    # Check the tie nets
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^((spare_[a-z]+_\d+)_tie(lo|hi)_\d+)_net$} [$net getName] -> tie cluster]} continue
        set drivers {}
        set loads 0
        set strangers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]
            } else {
                incr loads
                if {![string match ${cluster}_* [[$iterm getInst] getName]]} { incr strangers }
            }
        }
        if {$drivers ne [list $tie] || $loads > $::spare_pins_per_tie || $strangers || [llength [$net getBTerms]] ||
            ![$net isDoNotTouch]} {
            lappend spare_faults [format "tie net %s has drivers {%s} and %d loads, %d outside its cluster, do-not-touch %d" \
                [$net getName] [join $drivers] $loads $strangers [$net isDoNotTouch]]
        }
    }

    # Check that every cluster is whole
    if {![dict size $spare_clusters]} { lappend spare_faults "the top holds no spare cluster" }
    dict for {cluster suffixes} $spare_clusters {
        foreach {suffix master pins} $::spare_members {
            if {$suffix ni $suffixes} { lappend spare_faults "cluster $cluster has lost its $suffix" }
        }
    }
    return $spare_faults
}

# Spare list with each cell's use
# A logic spare whose output drives a load is used, and a flop whose D pin has left its tie, since a spare
# flop's output always feeds its scan chain. Any other is free, and the tie cells are listed as ties.
# Returns the counts of used and free cells.
proc write_spare_use {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set used 0
    set free 0
    set out [open $path w]
    puts $out "# Spare cells of [$block getName], written by the layout flow's final stage"
    puts $out "# name cell x_um y_um orientation clock use"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
        lassign [$inst getLocation] x y
        set clock -
        if {[$inst findITerm CLK] ne "NULL"} { set clock [spare_clock_port [$inst findITerm CLK]] }
        set use free
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set use tie
        } elseif {[[$inst getMaster] isSequential]} {
            set d_net [[$inst findITerm D] getNet]
            if {$d_net ne "NULL" && ![regexp {_tie(lo|hi)_\d+_net$} [$d_net getName]]} { set use used }
            if {$use eq "used"} { incr used } else { incr free }
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal] && [$other getInst] ne $inst} { set use used }
                }
                if {[llength [[$iterm getNet] getBTerms]]} { set use used }
            }
            if {$use eq "used"} { incr used } else { incr free }
        }
        puts $out [format "%s %s %.2f %.2f %s %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $clock $use]
    }
    close $out
    return [list $used $free]
}
