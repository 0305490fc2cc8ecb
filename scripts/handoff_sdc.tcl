# Numbered hand-off constraints

set check_name handoff-sdc
set strict_constraints 1
source scripts/timing_view.tcl

set mode [check_env CHECK_MODE]
set signoff_sdc $sdc
set numbered_sdc [check_env CHECK_NUMBERED_SDC]
set table_path [check_env CHECK_BUDGET_TABLE]

# Split the sign-off constraints into commands
# Each chunk is a comment, a blank line or one whole command, which can span lines.
set stream [open $signoff_sdc]
set text [read $stream]
close $stream
set chunks {}
set pending ""
foreach line [split [string trimright $text \n] \n] {
    append pending $line \n
    if {[info complete $pending]} {
        lappend chunks [string trimright $pending \n]
        set pending ""
    }
}
if {$pending ne ""} { check_fail "$signoff_sdc ends inside a command" }

# Find the reference register of a clock
# The sign-off constraints ask at_mean_arrival for it, so it is asked again in the same session.
proc reference_of {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { check_fail "sign-off gives $clock no reference register at the $::corner corner" }
    set pin [lindex $words [expr {$at + 1}]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        check_fail "no clock arrival at [get_full_name $pin]"
    }
    puts [format "%s: %s reference %s, early %.4f ns, late %.4f ns, mean of the registers %.4f ns" \
        $::check_name $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
    return [list [get_full_name $pin] $early $late]
}

# Find the credit of a port
# The credit is the pessimism that the timer removes on the clock path that a register shares with the reference
# register. It differs from one register of a port to another, and a number holds one credit for the port, so the
# credit folded in is the one that gives the port its sign-off slack: the port's worst slack with the credit less
# its worst slack without it. Where the latest register also earns the most credit, that is the credit of the worst
# path. Returns it in ns as a credit to the port, or an empty string when the port has no path of this clock. An
# output path must end on the reference register.
proc worst_own_path {port direction side clock reference} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set start [get_property $path startpoint_clock]
        set end [get_property $path endpoint_clock]
        set own [expr {$direction eq "input" ? $start : $end}]
        if {$own eq "" || [get_name $own] ne $clock} continue
        if {$direction eq "output" && [get_full_name [get_property $path endpoint_clock_pin]] ne $reference} {
            check_fail "[get_full_name $port] is timed against [get_full_name [get_property $path endpoint_clock_pin]], not $reference"
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# The slacks without the credit are taken for every port at once, because each switch of the credit times the
# block again.
proc slacks_without_credit {} {
    set ::sta_crpr_enabled 0
    if {$::sta_crpr_enabled} { check_fail "the timer keeps the reconvergence credit on" }
    set ::without_credit {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            foreach path $paths {
                set own [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
                if {$own eq ""} continue
                set key [list [get_full_name $port] $side [get_name $own]]
                set slack [get_property $path slack]
                if {![dict exists $::without_credit $key] || $slack < [dict get $::without_credit $key]} {
                    dict set ::without_credit $key $slack
                }
            }
        }
    }
    set ::sta_crpr_enabled 1
    if {!$::sta_crpr_enabled} { check_fail "the timer keeps the reconvergence credit off" }
}

proc port_credit {port direction side clock reference} {
    set with [worst_own_path $port $direction $side $clock $reference]
    if {$with eq ""} { return "" }
    if {![info exists ::without_credit]} { slacks_without_credit }
    set key [list [get_full_name $port] $side $clock]
    if {![dict exists $::without_credit $key]} { check_fail "[lindex $key 0] has no $side path of $clock without the reconvergence credit" }
    set credit [expr {[get_property $with slack] - [dict get $::without_credit $key]}]
    if {$credit < -1e-6} { check_fail "[lindex $key 0] loses $side slack to the reconvergence credit" }
    return [expr {max(0.0, $credit)}]
}

# Number one budget
# An input launches at the reference register's arrival, late for -max and early for -min. An output is captured
# there, so -max takes the early and -min the late arrival. The credit of the shared clock path is folded in on
# the side that it eases.
proc numbered_delay {direction side budget early late credit} {
    set eased [expr {$credit eq "" ? 0.0 : ($side eq "max" ? $credit : -$credit)}]
    if {$direction eq "input"} {
        set arrival [expr {$side eq "max" ? $late : $early}]
        return [expr {$budget + $arrival - $eased}]
    }
    set arrival [expr {$side eq "max" ? $early : $late}]
    return [expr {$budget - $arrival - $eased}]
}

# Write a list of ports
proc port_list {names} {
    set lines {}
    set line ""
    foreach name $names {
        if {[string length "$line $name"] > 80} {
            lappend lines $line
            set line ""
        }
        set line [string trimleft "$line $name"]
    }
    lappend lines $line
    return "\[get_ports {[join $lines "\n    "]}\]"
}

# Record one budget command
# The command is evaluated in its own namespace, where its clock words hold only -clock and the two delay
# commands land here.
namespace eval ::numbered {}
proc ::numbered::set_input_delay {args} { ::record_budget input $args }
proc ::numbered::set_output_delay {args} { ::record_budget output $args }

proc record_budget {direction words} {
    set clock ""
    set sides {}
    set flags {}
    set values {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -- $word {
            -clock { set clock [lindex $words [incr at]] }
            -max - -min { lappend sides [string range $word 1 end] }
            -add_delay - -clock_fall { lappend flags $word }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    check_fail "unexpected option $word in a port budget of $::signoff_sdc"
                }
                lappend values $word
            }
        }
    }
    if {$clock eq "" || [llength $values] != 2} { check_fail "cannot read a port budget of $::signoff_sdc: $words" }
    lassign $values budget ports
    if {![llength $sides]} { set sides {max min} }
    lassign [dict get $::references $clock] reference early late
    foreach side $sides {
        set groups {}
        foreach port $ports {
            set name [get_full_name $port]
            set credit [port_credit $port $direction $side $clock $reference]
            set delay [format %.4f [numbered_delay $direction $side $budget $early $late $credit]]
            dict lappend groups $delay $name
            dict set ::table $name [list $direction $clock $reference [format %.4f $early] [format %.4f $late]]
            dict set ::sides $name $side [list $budget $credit $delay]
        }
        if {![dict size $groups]} { check_fail "a port budget of $::signoff_sdc matches no port: $words" }
        set ordered {}
        dict for {delay names} $groups { lappend ordered [list [lsort -dictionary $names] $delay] }
        foreach group [lsort -dictionary -index 0 $ordered] {
            lassign $group names delay
            set target [expr {[dict size $groups] == 1 ? $::budget_ports : [port_list $names]}]
            set head [join [concat set_${direction}_delay $flags [list -clock $clock -$side $delay]]]
            lappend ::budget_lines "$head $target"
        }
    }
}

# Write the numbered constraints
# Comments and commands are copied in their order. The helper and the reference lookups give way to the
# numbers, and Tcl commands are also run in the namespace so that the budgets see the variables they set. This
# runs in a proc, so that no variable of the constraints lands on a global of this script.
proc write_numbered {chunks out} {
    set comments {}
    set first 1
    foreach chunk $chunks {
        if {$first && [string match "#*" $chunk]} {
            puts $out "$chunk, $::corner corner, numbered port budgets"
            puts $out "# Generated by scripts/handoff_sdc.tcl from $::signoff_sdc at the $::corner corner. Do not edit."
            set first 0
            continue
        }
        set first 0
        if {[string match "#*" [string trim $chunk]]} {
            lappend comments $chunk
            continue
        }
        if {[string trim $chunk] eq ""} {
            foreach comment $comments { puts $out $comment }
            set comments {}
            puts $out ""
            continue
        }
        set command [lindex [regexp -inline {^\s*(\S+)} $chunk] 1]

        # Replace the helper
        if {$command eq "source"} {
            puts $out [lindex $comments 0]
            set comments {}
            puts $out "# Every delay counts from the clock edge at the block's clock pin, through the block's own propagated"
            puts $out "# tree. It is the sign-off budget moved by the arrival at the reference register of its clock at this"
            puts $out "# corner, with the sign-off derates. An input moves by the late (-max) or early (-min) arrival. An"
            puts $out "# output moves by the early (-max) or late (-min) arrival, eased by the credit that the timer gives on"
            puts $out "# the clock path that its launching register shares with the reference register."
            puts $out "# ullapool_sst.budgets.tsv lists every term."
            puts $out "set_propagated_clock \[all_clocks\]"
            continue
        }
        foreach comment $comments { puts $out $comment }
        set comments {}

        # Look up a reference register
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $chunk -> variable clock]} {
            if {![dict exists $::references $clock]} { dict set ::references $clock [reference_of $clock] }
            lassign [dict get $::references $clock] reference early late
            puts $out [format "# %s: reference register %s, early %.4f ns, late %.4f ns" $clock $reference $early $late]
            set ::numbered::$variable [list -clock $clock]
            continue
        }

        # Number a port budget
        if {[regexp {^\s*set_(?:input|output)_delay\s+\{\*\}\$(\w+)\s} $chunk -> variable]} {
            if {![info exists ::numbered::$variable]} { check_fail "\$$variable is used before its reference register is known" }
            if {![regexp {(\[get_ports\s.*\]|\$\w+)\s*$} $chunk -> ::budget_ports]} {
                check_fail "cannot find the ports of `$chunk`"
            }
            set ::budget_lines {}
            if {[catch {namespace eval ::numbered $chunk} error]} { check_fail "cannot number `$chunk`: $error" }
            foreach line $::budget_lines { puts $out $line }
            continue
        }
        if {[string match "*at_mean_arrival*" $chunk] || [string match "*reference_pin*" $chunk]} {
            check_fail "no numbered form for `$chunk`"
        }

        # Copy every other command
        if {$command in {set lappend for foreach incr if}} {
            if {[catch {namespace eval ::numbered $chunk} error]} { check_fail "cannot run `$chunk`: $error" }
        }
        puts $out $chunk
    }
    foreach comment $comments { puts $out $comment }
}

set references {}
set table {}
set sides {}
set out [open $numbered_sdc.part w]
write_numbered $chunks $out
close $out
if {![dict size $references]} { check_fail "$signoff_sdc sets no port budget against a reference register" }

# Write the table
set stream [open $table_path w]
puts $stream [join {mode corner port direction clock reference_pin early_ns late_ns budget_max_ns budget_min_ns
    credit_max_ns credit_min_ns delay_max_ns delay_min_ns} \t]
foreach name [lsort -dictionary [dict keys $table]] {
    set row [concat $mode $corner [list $name] [dict get $table $name]]
    set terms {}
    foreach side {max min} {
        if {[dict exists $sides $name $side]} {
            lassign [dict get $sides $name $side] budget credit delay
            if {$credit ne ""} { set credit [format %.4f $credit] } else { set credit - }
            dict set terms $side [list $budget $credit $delay]
        } else {
            dict set terms $side {- - -}
        }
    }
    foreach column {0 1 2} {
        foreach side {max min} { lappend row [lindex [dict get $terms $side] $column] }
    }
    puts $stream [join $row \t]
}
close $stream

file rename -force $numbered_sdc.part $numbered_sdc
puts "$check_name: $mode mode at the $corner corner, [dict size $table] ports numbered against [dict size $references] reference registers"
puts "$check_name: wrote $numbered_sdc and $table_path"
