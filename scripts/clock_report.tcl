# Clock tree report

set check_name clock-report
source scripts/timing_view.tcl
set figures [open [check_env CHECK_FIGURES] w]

proc figure {name value limit sense} {
    puts $::figures [join [list $name $::corner [format %.3f $value] $limit $sense] \t]
    puts [format "%s: %-40s %8.3f ns  (%s %s)" $::check_name $name $value [expr {$sense eq "max" ? "at most" : "at least"}] $limit]
}

# Latency of each sink of a clock
# The late arrival of the rising edge bounds the insertion delay. Skew is taken between the midpoints of the
# early and late arrivals, which leaves the derates out as the port budgets do.
proc sinks {clock_name} {
    set found {}
    set unreached 0
    foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        if {[string match *lgcp* [get_property [get_property $pin instance] ref_name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            incr unreached
            continue
        }
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : ($::flat ? "top" : "the lane")}]
        dict lappend found $group [list $late [expr {($early + $late) / 2.0}]]
    }
    if {$unreached} { check_fail "$unreached clock pins of $clock_name have no arrival" }
    if {![dict size $found]} { check_fail "$clock_name reaches no register" }
    return $found
}

proc spread {entries} {
    set middles [lmap entry $entries { lindex $entry 1 }]
    expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}
}

proc insertion {entries} {
    tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 0 }]
}

# Measure core_clk
set core [sinks core_clk]
set all_core {}
dict for {group entries} $core {
    puts "$check_name: core_clk reaches [llength $entries] flop and macro clock pins in $group"
    set all_core [concat $all_core $entries]
}
if {$flat} {
    foreach lane $lanes {
        if {![dict exists $core $lane]} { check_fail "core_clk reaches nothing in $lane" }
    }
    figure "core_clk insertion" [insertion $all_core] 5.1 max
    foreach lane $lanes { figure "core_clk skew in $lane" [spread [dict get $core $lane]] 0.5 max }
    figure "core_clk skew across the block" [spread $all_core] 0.8 max
} else {
    figure "core_clk insertion from the lane clk pin" [insertion $all_core] 5.1 max
    figure "core_clk skew in the lane" [spread $all_core] 0.5 max
}

# Measure net_clk
if {$flat} {
    set net [dict get [sinks net_clk] top]
    puts "$check_name: net_clk reaches [llength $net] flop clock pins"
    figure "net_clk insertion" [insertion $net] 2.7 max
    figure "net_clk skew" [spread $net] 0.5 max
}

# Count the sinks that no clock reaches
set counted [llength $all_core]
if {$flat} { incr counted [llength $net] }
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match *lgcp* [get_property [get_property $pin instance] ref_name]]} { incr registers }
}
if {$registers != $counted} { check_fail "[expr {$registers - $counted}] of $registers register clock pins get no clock" }

# Time the gate enables
# Each regional gate's enable comes from a register beside it, and each local gate's from its bank's control.
# Both must meet the gate's setup and hold.
proc gate_enable {label inst} {
    set pin [get_pins [get_full_name $inst]/GATE]
    foreach {kind side} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
        if {$path eq ""} { check_fail "no timed path reaches [get_full_name $pin]" }
        set start [get_full_name [get_property $path startpoint]]
        if {$kind eq "setup"} { puts "$::check_name: gate $label is enabled from $start" }
        figure "gate enable $kind slack of $label" [get_property $path slack] 0.0 min
    }
}

set regional {}
set local {}
foreach inst [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    if {[regexp {u_clock_ctrl\.u_gate_(\w+)} [get_full_name $inst] -> label]} {
        dict set regional $label $inst
    } else {
        dict set local [get_full_name $inst] $inst
    }
}
if {$flat && [dict size $regional] != 5} { check_fail "found [dict size $regional] regional gates, not 5: [dict keys $regional]" }
foreach label [lsort [dict keys $regional]] { gate_enable $label [dict get $regional $label] }
puts "$check_name: [dict size $local] local gates"
foreach name [lsort [dict keys $local]] { gate_enable $name [dict get $local $name] }

puts $figures "complete\t$corner"
close $figures
puts "$check_name: $corner corner measured"
