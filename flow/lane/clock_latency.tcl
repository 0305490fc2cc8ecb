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

# Clock pins of the registers behind the local gates
# The walk follows each gated net through the buffers of its tree down to the registers.
proc gated_clock_pins {nets} {
    set block [ord::get_db_block]
    set pins {}
    set pending [lmap name $nets { $block findNet $name }]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $pins
}

# Pad each gate until its registers arrive with the others
# Each gate's bank is tight, but the banks differ by the size and the place of their trees, so each gate gets
# pads of its own ahead of its clock pin until its bank's mean arrival is within the tolerance of the free
# registers' mean.
proc balance_gates {gates macro_pins} {
    global gated_tolerance gated_pad_limit gated_pad_cell
    set banks {}
    set all_gated {}
    foreach gate $gates {
        set pins [gated_clock_pins [list [[[$gate findITerm GCLK] getNet] getName]]]
        lappend banks [list $gate $pins]
        lappend all_gated {*}$pins
    }
    set skip [lmap pin [concat $all_gated $macro_pins] { get_full_name $pin }]
    set total 0
    foreach bank $banks {
        lassign $bank gate pins
        set pads 0
        while {1} {
            set latencies [sink_latencies slow [all_registers -edge_triggered -clock_pins]]
            set free {}
            dict for {pin latency} $latencies { if {$pin ni $skip} { lappend free $latency } }
            set own [lmap pin $pins { dict get $latencies [get_full_name $pin] }]
            set gap [expr {[tcl::mathop::+ {*}$free] / [llength $free] - [tcl::mathop::+ {*}$own] / [llength $own]}]
            if {$gap <= $gated_tolerance || $pads >= $gated_pad_limit} break
            insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $gated_pad_cell \
                -buffer_name clock_gated_pad -net_name clock_gated_pad
            incr pads
            estimate_parasitics -placement
        }
        incr total $pads
        puts [format "cts: gate %s, %d registers %.3f ns ahead of the free ones after %d pads" [$gate getName] [llength $pins] $gap $pads]
    }
    return $total
}

# Pad the early macros until they arrive with the latest one
proc balance_macros {masters pin_names} {
    global macro_balance_cell macro_balance_tolerance gated_pad_limit
    set macros [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set inst
    }]
    set total 0
    for {set round 0} {$round < $gated_pad_limit} {incr round} {
        set latest 0.0
        set arrivals {}
        foreach macro $macros {
            set pins [lmap name $pin_names { get_pins [$macro getName]/$name }]
            set arrival [tcl::mathfunc::min {*}[dict values [sink_latencies slow $pins]]]
            lappend arrivals [list $macro $pins $arrival]
            set latest [expr {max($latest, $arrival)}]
        }
        set padded 0
        foreach entry $arrivals {
            lassign $entry macro pins arrival
            if {$latest - $arrival <= $macro_balance_tolerance} continue
            insert_buffer -load_pins $pins -buffer_cell $macro_balance_cell -buffer_name clock_macro_balance \
                -net_name clock_macro_balance
            incr padded
        }
        if {!$padded} break
        incr total $padded
        estimate_parasitics -placement
    }
    puts [format "cts: %d balance pads on the macros, the latest at %.3f ns" $total $latest]
}
