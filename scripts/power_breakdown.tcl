# Power of every instance of one simulation run

set check_name power-breakdown
source scripts/timing_view.tcl
set run [check_env CHECK_RUN]
set table [check_env CHECK_TABLE]

# Read the activity of the run
read_saif -scope [check_env CHECK_SAIF_SCOPE] [check_file [check_env CHECK_SAIF]]
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set bare 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} { incr bare $count } else { incr annotated $count }
    }
}
if {$annotated + $bare == 0} { check_fail "unreadable activity annotation report" }
puts "$check_name: $run run, $annotated pins annotated from the dump, $bare pins without activity"

# Keep the timer's own groups
with_output_to_variable text { report_power -format json -digits 6 }
set totals {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp [format {"%s"\s*:\s*\{([^\}]*)\}} $group] $text -> body]} { check_fail "unreadable power report, no group $group" }
    set values {}
    foreach kind {internal switching leakage total} {
        if {![regexp [format {"%s"\s*:\s*([-0-9.eE+]+)} $kind] $body -> value]} { check_fail "unreadable power report, $group $kind" }
        lappend values $value
    }
    dict set totals $group $values
}
puts [format "%s: %s run, report_power gives %.4f mW in all, %.4f mW in the macros" $check_name $run \
    [expr {[lindex [dict get $totals Total] 3] * 1e3}] [expr {[lindex [dict get $totals Macro] 3] * 1e3}]]

# Sort the instances by kind
# A cell drives the clock network when one of its outputs carries a clock.
set scene [sta::cmd_scene]
set cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set kinds [dict create]
set quiet_pins {}
foreach cell $cells {
    set kind {}
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend kind macro
        foreach pin [get_pins -of_objects $cell] {
            if {[string match B_* [get_property $pin lib_pin_name]]} { lappend quiet_pins $pin }
        }
    } elseif {[get_property $cell is_clock_gate]} {
        lappend kind gate
    } elseif {[get_property $cell is_sequential]} {
        lappend kind register
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_clock]} { lappend quiet_pins $pin }
        }
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            lappend kind clock
            break
        }
    }
    dict set kinds [get_full_name $cell] [expr {$kind eq {} ? "-" : [join $kind ,]}]
}
puts "$check_name: [llength $cells] instances, [llength $quiet_pins] register and write-port pins to quiet"

# Measure the run as simulated
set before [dict create]
foreach cell $cells {
    dict set before [get_full_name $cell] [lrange [sta::instance_power $cell $scene] 0 2]
}

# Quiet the data side
# The clock pin's share of a register is found by a second evaluation. Every pin of a register but its
# clock, and every write-port pin of a macro, is set to no transitions at its own duty, so the conditions
# of the clock pin's tables still see the run's states. A register then draws only the internal power of its
# clock pin, and a macro only its read port. For u_lane0's FIFO flop entry[3][152] in the workload run, the
# mean of the kit's CLK rise and fall energy at the pin's slews (0.0106 pJ under !D RESET_B !SCE !Q) times
# the clock's 1.998e8 transitions a second is 2.114 uW, the figure of the second evaluation. Every duty is
# read before the first setting, because a read after a setting propagates the activity again.
set duties [lmap pin $quiet_pins { lindex [get_property $pin activity] 1 }]
foreach pin $quiet_pins duty $duties {
    set_power_activity -pins $pin -activity 0 -duty $duty
}
set kept 0
foreach pin $quiet_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user" || $density != 0} { incr kept }
}
if {$kept} { check_fail "$kept of [llength $quiet_pins] quieted pins kept the activity of the dump" }
puts "$check_name: [llength $quiet_pins] pins quieted, the dump's activity overridden on every one"

# Write the table
set file [open $table.part w]
puts $file "run\t$run"
dict for {group values} $totals { puts $file "report\t$group\t[join $values \t]" }
foreach cell $cells {
    set name [get_full_name $cell]
    set after [lrange [sta::instance_power $cell $scene] 0 2]
    puts $file [join [concat [list instance $name [get_property $cell ref_name] [dict get $kinds $name]] \
        [dict get $before $name] $after] \t]
}
puts $file "end\t[llength $cells]"
close $file
file rename -force $table.part $table
puts "$check_name: $run run, [llength $cells] instances written to $table"
