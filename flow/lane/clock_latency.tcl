# Clock latency report

# Clock latency of every sink at one corner
# A pin counts midway between its early and late arrival of the rising edge, as the port budgets count it.
proc sink_latencies {corner pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Summary of the latencies
# Returns the mean, least and largest latency of the registers and of the macros, and the skew over both.
proc latency_summary {corner macro_pins} {
    set macro_names [lmap pin $macro_pins { get_full_name $pin }]
    set registers {}
    set macros {}
    dict for {pin latency} [sink_latencies $corner [all_registers -edge_triggered -clock_pins]] {
        if {$pin in $macro_names} { lappend macros $latency } else { lappend registers $latency }
    }
    set all [concat $registers $macros]
    set summary [dict create corner $corner]
    foreach {name values} [list registers $registers macros $macros] {
        dict set summary $name [list [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    dict set summary skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    dict set summary advance [expr {[lindex [dict get $summary registers] 1] - [lindex [dict get $summary macros] 1]}]
    return $summary
}

proc print_latencies {stage summary} {
    foreach name {registers macros} {
        lassign [dict get $summary $name] count mean least largest
        puts [format "%s: %s corner, %4d %-9s latency mean %.3f, from %.3f to %.3f ns" \
            $stage [dict get $summary corner] $count $name $mean $least $largest]
    }
    puts [format "%s: %s corner, skew %.3f ns, macro advance %.3f ns" \
        $stage [dict get $summary corner] [dict get $summary skew] [dict get $summary advance]]
}

# Clock pins of the macros
proc macro_clock_pins {masters pin_names} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach name $pin_names { lappend pins [get_pins [$inst getName]/$name] }
    }
    return $pins
}
