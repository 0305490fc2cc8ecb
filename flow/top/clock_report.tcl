# Clock tree report of the top

# Latency of one pin at one corner
# A pin counts midway between its early and late arrival of the rising edge, as the port budgets count it.
proc pin_latency {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock tree latency inside a lane, from its timing view
# Returns the least and the largest latency of the view's min and max clock tree arcs at the given slew.
proc lane_view_latency {lib_file slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set result {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "clock_report: $lib_file has no ${kind}_clock_tree_path arc"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set slews [split $index ,]
        set delays [split $values ,]
        set value [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set first [lindex $delays [expr {$i - 1}]]
                set value [expr {$first + $share * ([lindex $delays $i] - $first)}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# Clock gates and root mux above a clock pin, from the pin upwards
# The trace passes buffers and delay cells, enters a gate at its clock pin and ends at the root mux.
proc clock_trace {iterm} {
    set net [$iterm getNet]
    set heads {}
    for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            lappend heads [$driver getName]
            break
        } elseif {[string match sg13g2_slgcp* $master]} {
            lappend heads [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $heads
}

# Root mux of a clock pin
proc clock_root {iterm} {
    lindex [clock_trace $iterm] end
}

# Head of the branch of a clock pin
# On the core tree this is the regional gate right under the root, if any. Everything on the net tree
# counts for the net root, gated rows included.
proc clock_branch_head {iterm} {
    set heads [clock_trace $iterm]
    if {[llength $heads] > 1 && ![string match *net_mux* [lindex $heads end]]} { return [lindex $heads end-1] }
    lindex $heads end
}

# Clock sinks of the top, sorted into groups
# Each group is keyed by its branch head, its island and its kind. A lane stands for itself, with its clk pin.
proc clock_sink_groups {lane_master} {
    set block [ord::get_db_block]
    set groups [dict create]
    set boxes [island_boxes]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $lane_master} {
            set clock_pin [$inst findITerm clk]
            dict lappend groups [list [clock_branch_head $clock_pin] [$inst getName] lane] [$inst getName]/clk
            continue
        }
        if {![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lassign [$clock_pin getAvgXY] found x y
        set island channel
        dict for {name box} $boxes {
            lassign $box x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { set island $name }
        }
        dict lappend groups [list [clock_branch_head $clock_pin] $island registers] [$inst getName]/CLK
    }
    return $groups
}

# Summary of a list of latencies: count, mean, least, largest
proc latency_figures {values} {
    if {![llength $values]} { return {0 0 0 0} }
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Mean latency of a group from a sample of its pins
proc group_latency {corner pins {sample 24}} {
    set step [expr {max(1, [llength $pins] / $sample)}]
    set values {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set latency [pin_latency $corner [get_pins [lindex $pins $i]]]
        if {$latency ne ""} { lappend values $latency }
    }
    lindex [latency_figures $values] 1
}

# Worst setup and hold slack into the gate enables at one corner
proc gate_enable_slack {corner} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { set pins [concat $pins [get_pins [$inst getName]/GATE]] }
    }
    set result {}
    foreach delay {max min} {
        sta::with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -to $pins -format end]
        set worst ""
        foreach line [split $text \n] {
            if {[regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        lappend result $worst
    }
    return $result
}

# Per-region clock report
# Writes insertion delay and skew of each group, the block, each lane and the net tree, and the gate-enable
# slack, at both corners, and returns the targets that are missed.
proc clock_report {stage lane_master lane_libs file} {
    upvar #0 core_insertion_limit core_limit core_skew_limit core_skew lane_skew_limit lane_skew \
        net_insertion_limit net_limit net_skew_limit net_skew
    set groups [clock_sink_groups $lane_master]
    set out [open $file w]
    set misses {}
    foreach corner {slow fast} {
        set core_values {}
        set net_values {}
        set lane_spread 0.0
        set lane_largest 0.0
        puts $out "$corner corner"
        foreach key [lsort [dict keys $groups]] {
            lassign $key head island kind
            set pins [dict get $groups $key]
            set values {}
            foreach pin $pins {
                set latency [pin_latency $corner [get_pins $pin]]
                if {$latency ne ""} { lappend values $latency }
            }
            lassign [latency_figures $values] count mean least largest
            if {[string match *net_mux* $head]} {
                set net_values [concat $net_values $values]
            } elseif {$kind eq "lane"} {
                lassign [lane_view_latency [dict get $lane_libs $corner] 0.1] inner_least inner_largest
                set core_values [concat $core_values [expr {$least + $inner_least}] [expr {$largest + $inner_largest}]]
                set lane_spread [expr {max($lane_spread, $inner_largest - $inner_least)}]
                set lane_largest [expr {max($lane_largest, $largest + $inner_largest)}]
                set line [format "%-34s lane clk pin %.3f ns, its registers and macros %.3f to %.3f ns" \
                    "$island ($head)" $mean [expr {$least + $inner_least}] [expr {$largest + $inner_largest}]]
                puts $out $line
                puts "$stage: $corner $line"
                continue
            } else {
                set core_values [concat $core_values $values]
            }
            set line [format "%-34s %5d sinks, latency mean %.3f, from %.3f to %.3f ns, skew %.3f ns" \
                "$island ($head)" $count $mean $least $largest [expr {$largest - $least}]]
            puts $out $line
            puts "$stage: $corner $line"
        }
        lassign [latency_figures $core_values] count mean least largest
        set block_skew [expr {$largest - $least}]
        lassign [latency_figures $net_values] net_count net_mean net_least net_largest
        lassign [gate_enable_slack $corner] gate_setup gate_hold
        set lines [list \
            [format "core_clk insertion at most %.3f ns (limit %.1f), skew across the block %.3f ns (limit %.1f)" \
                $largest $core_limit $block_skew $core_skew] \
            [format "lane skew from its view %.3f ns (limit %.1f)" $lane_spread $lane_skew] \
            [format "net_clk insertion at most %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
                $net_largest $net_limit [expr {$net_largest - $net_least}] $net_skew] \
            [format "gate enables setup slack %s ns, hold slack %s ns" $gate_setup $gate_hold]]
        foreach line $lines {
            puts $out $line
            puts "$stage: $corner $line"
        }
        if {$largest > $core_limit} { lappend misses [format "%s core_clk insertion %.3f ns" $corner $largest] }
        if {$block_skew > $core_skew} { lappend misses [format "%s core_clk skew %.3f ns" $corner $block_skew] }
        if {$lane_spread > $lane_skew} { lappend misses [format "%s lane skew %.3f ns" $corner $lane_spread] }
        if {$net_largest > $net_limit} { lappend misses [format "%s net_clk insertion %.3f ns" $corner $net_largest] }
        if {$net_largest - $net_least > $net_skew} {
            lappend misses [format "%s net_clk skew %.3f ns" $corner [expr {$net_largest - $net_least}]]
        }
        if {$gate_setup ne "" && $gate_setup < 0} { lappend misses "$corner gate-enable setup slack $gate_setup ns" }
        if {$gate_hold ne "" && $gate_hold < 0} { lappend misses "$corner gate-enable hold slack $gate_hold ns" }
        puts $out ""
    }
    close $out
    return $misses
}
