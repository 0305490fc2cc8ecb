# Port timing of the block or its view

set check_name check-handoff

proc check_fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
    return $::env($name)
}

proc check_file {path} {
    if {![file isfile $path]} { check_fail "missing input $path" }
    return $path
}

set view [check_env CHECK_VIEW]
set mode [check_env CHECK_MODE]
set strict_constraints 1

# Read the block flat
# Both levels are linked with their parasitics of the corner, as in the flat timing check.
if {$view eq "flat"} {
    source scripts/timing_view.tcl
}

# Read the timing view
# A wrapper holds the view as one cell, with every port wired straight to a port of the same name, so the
# block's own constraints apply as the chip would apply its own.
if {$view eq "model"} {
    set corner [check_env CHECK_CORNER]
    set sdc [check_file [check_env CHECK_SDC]]
    read_liberty [check_file [check_env CHECK_BLOCK_LIB]]
    read_verilog [check_file [check_env CHECK_WRAPPER]]
    if {![link_design handoff_model -no_black_boxes]} { check_fail "the wrapper does not link to the view" }
    puts "$check_name: $corner corner, view $::env(CHECK_BLOCK_LIB)"
    set ::clock_tree_built 1
    if {[catch {with_output_to_variable messages { read_sdc $sdc }} error]} { check_fail "cannot read $sdc: $error" }
    puts -nonewline $messages
    if {[regexp -line {^\[(?:WARNING|ERROR) .*$} $messages warning]} { check_fail "$sdc: $warning" }
    set_propagated_clock [all_clocks]
}
if {$view ni {flat model}} { check_fail "CHECK_VIEW is $view, not flat or model" }

set figures [open [check_env CHECK_FIGURES] w]

# Time from the clock pin
# Each figure counts from the clock edge at the block's clock pin. The launch time at an input, reference
# register and all, is taken off, so the port budgets do not enter.
proc first_arrival {path} {
    get_property [lindex [get_property $path points] 0] arrival
}

proc last_arrival {path} {
    get_property [lindex [get_property $path points] end] arrival
}

proc clock_of {path} {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} { set clock [get_property $path startpoint_clock] }
    return [get_name $clock]
}

proc figure {port clock kind value} {
    puts $::figures [join [list $::mode $::corner $port $clock $kind [format %.5f $value]] \t]
}

# Measure the stream and AXI ports
# A timing view has one arc per port and clock, with no clock reconvergence credit, so it gives the latest
# arrival and the largest setup over all the port's registers. Flat timing credits each path with the clock
# tree that its register shares with the budget's reference register, and its worst path can start at another
# register than the latest one. The flat figures are therefore taken with the credit off, as a view has none;
# the port slacks below are taken with it on, as sign-off times them.
if {$view eq "flat"} { set ::sta_crpr_enabled 0 }
if {$view eq "flat" && $::sta_crpr_enabled} { check_fail "the timer keeps the reconvergence credit on" }
set pattern {fb_* bf_* tx_axis_* rx_axis_*}
set inputs [get_ports -filter "direction == input" $pattern]
set outputs [get_ports -filter "direction == output" $pattern]
set measured 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set clock [clock_of $path]
        set period [get_property [get_clocks $clock] period]
        figure $name $clock setup [expr {$period - [get_property $path slack] - [first_arrival $path]}]
        incr measured
    }
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        figure $name [clock_of $path] hold [expr {[first_arrival $path] - [get_property $path slack]}]
        incr measured
    }
}
foreach port $outputs {
    set name [get_full_name $port]
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        figure $name [clock_of $path] late [last_arrival $path]
        incr measured
    }
    foreach path [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        figure $name [clock_of $path] early [last_arrival $path]
        incr measured
    }
}
if {$measured == 0} { check_fail "no port path is timed in mode $mode" }
set ::sta_crpr_enabled 1
if {!$::sta_crpr_enabled} { check_fail "the timer keeps the reconvergence credit off" }

# Record the slack of every port
# Each port is timed at its worst path of each clock, under whatever budgets the constraints give it.
set slacks 0
set untimed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set before $slacks
    set direction [get_property $port direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        foreach path $paths {
            figure $name [clock_of $path] ${side}_slack [get_property $path slack]
            incr slacks
        }
    }
    if {$slacks == $before} { incr untimed }
}
if {$slacks == 0} { check_fail "no port has a slack in mode $mode" }

# Record the mean clock arrivals
# Only the sign-off constraints define the mean, so the numbered ones leave it out.
if {$view eq "flat" && [info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
        set mean [mean_clock_arrival [get_name $clock]]
        figure [get_name $clock] [get_name $clock] mean $mean
        puts [format "%s: %s mean arrival at the %s corner %.3f ns" $check_name [get_name $clock] $corner $mean]
    }
}

close $figures
puts "$check_name: $view $mode mode at the $corner corner, [llength $inputs] inputs and [llength $outputs] outputs, $measured figures, $untimed ports without a path, $slacks port slacks"
