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
