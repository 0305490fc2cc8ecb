# Routing procedures

# Buffer on a port's net
# Returns the buffer or delay cell that a port meets alone, or nothing.
proc port_buffer {pins} {
    if {[llength $pins] != 1} { return "" }
    set inst [get_property [lindex $pins 0] instance]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $inst ref_name]]} { return "" }
    return $inst
}

# Ports that meet logic
proc unbuffered_ports {} {
    set found {}
    foreach port [get_ports -filter "direction == input"] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        set pins {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            if {![string match *antenna* [get_property [get_property $pin instance] ref_name]]} { lappend pins $pin }
        }
        if {[port_buffer $pins] eq ""} { lappend found $port }
    }
    foreach port [get_ports -filter "direction == output"] {
        if {[port_buffer [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]] eq ""} {
            lappend found $port
        }
    }
    return $found
}

# Buffer every port that meets logic
# Repair can take a port buffer out, and the stitch drives each scan output straight from the last flop of
# its chain, so each repairing stage gives such ports a buffer again.
proc restore_port_buffers {stage cell} {
    set count 0
    foreach port [unbuffered_ports] {
        set net [get_nets -of_objects $port]
        if {[get_property $port direction] eq "input"} {
            insert_buffer -net [get_full_name $net] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -load_pins [list $port] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
        }
        puts "$stage: buffered [get_full_name $port]"
        incr count
    }
    return $count
}

# Count the markers on routed nets
# The router also reports spacing between two macros, which no routing can mend, so only markers that
# involve a net stop the flow.
proc net_markers {report} {
    set count 0
    set total 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match "*srcs:*" $line]} continue
        incr total
        if {[string match "*net:*" $line]} { incr count }
    }
    close $file
    return [list $count $total]
}

# Faults of the spare clusters
# Each member of every cluster must keep its master, its fixed place and its tied pins on a tie net of its
# cluster, and a logic member's outputs stay open. A tie net holds its one tie and at most
# spare_pins_per_tie loads. The flops reach the ports clk and scan_en through the tree and the buffers.
proc spare_faults {clusters} {
    set block [ord::get_db_block]
    set faults {}
    foreach {name x row} $clusters {
        set prefix spare_$name
        set tie_nets {}
        foreach {suffix master_name pins} $::spare_members {
            set inst [$block findInst ${prefix}_$suffix]
            if {$inst eq "NULL"} {
                lappend faults "${prefix}_$suffix is missing"
                continue
            }
            set master [$inst getMaster]
            if {[$master getName] ne $master_name} { lappend faults "${prefix}_$suffix is a [$master getName]" }
            if {[$inst getPlacementStatus] ne "LOCKED"} { lappend faults "${prefix}_$suffix is [$inst getPlacementStatus]" }
            foreach {pin value} $pins {
                set net [[$inst findITerm $pin] getNet]
                set kind [expr {$value ? "hi" : "lo"}]
                if {$net eq "NULL" || ![string match ${prefix}_tie${kind}_* [$net getName]]} {
                    lappend faults "${prefix}_$suffix/$pin is off its tie"
                } elseif {$net ni $tie_nets} {
                    lappend tie_nets $net
                }
            }
            if {[$master isSequential]} {
                foreach {pin port} {CLK clk SCE scan_en} {
                    set source [spare_clock_port [$inst findITerm $pin]]
                    if {$source ne $port} { lappend faults "${prefix}_$suffix/$pin comes from $source, not $port" }
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend faults "${prefix}_$suffix/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                }
            }
        }
        foreach net $tie_nets {
            set ties {}
            set loads 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![string match ${prefix}_* [$inst getName]]} { lappend faults "[$net getName] reaches [$inst getName]" }
                if {[$iterm isOutputSignal]} {
                    lappend ties $inst
                } else {
                    incr loads
                }
            }
            if {[llength $ties] != 1 || "[[lindex $ties 0] getName]_net" ne [$net getName]} {
                lappend faults "[$net getName] is driven by [lmap tie $ties {$tie getName}]"
            } elseif {[[lindex $ties 0] getPlacementStatus] ne "LOCKED"} {
                lappend faults "[$net getName] has a tie that is [[lindex $ties 0] getPlacementStatus]"
            }
            if {$loads > $::spare_pins_per_tie} { lappend faults "[$net getName] has $loads loads" }
        }
    }
    return $faults
}
