# Trial timing: every failing endpoint of one corner
#
# Times a level, or the flat block, by the views of scripts/timing_view.tcl and writes one line for each
# endpoint whose worst setup or hold path has negative slack, with what its cause is read from: the data
# path's cell and wire delay, its cell count, the delay cells in it, the delay of the buffers and inverters
# that drive its wires, and the launch and capture clock arrivals at the registers' clock pins. scripts/trial_table.py sorts the lines into classes. CHECK_TRIAL_OUT names the file.

set check_name trial-timing
source scripts/timing_view.tcl
set out [open [check_env CHECK_TRIAL_OUT] w]
puts $out [join {kind corner slack_ns startpoint endpoint cells cell_ns wire_ns delay_cells buffer_ns launch_ns capture_ns crpr_ns start_ref end_ref} \t]

proc ref_of {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return port }
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] != 1} { return port }
    return [get_property $inst ref_name]
}

set margin [expr {[info exists ::env(CHECK_TRIAL_MARGIN)] ? $::env(CHECK_TRIAL_MARGIN) : 0.0}]
foreach {kind side} {setup max hold min} {
    if {$kind eq "hold"} { set margin 0.0 }
    set paths [find_timing_paths -path_delay $side -slack_max $margin -sort_by_slack -group_path_count 10000000 \
        -endpoint_path_count 1]
    set count 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= $margin} continue
        set points [get_property $path points]
        if {[llength $points] == 0} {
            check_fail "a $kind path to [get_full_name [get_property $path endpoint]] has no points"
        }
        set cells 0
        set delay_cells 0
        set cell_delay 0.0
        set wire_delay 0.0
        set buffer_delay 0.0
        # The points begin at the launching register's output, so its clock-to-output arc is the first cell,
        # from the clock's arrival at the register's clock pin.
        set first_pin [[lindex $points 0] pin]
        set launch 0.0
        if {[ref_of $first_pin] ne "port"} {
            set clock_pins [lmap pin [get_pins -of_objects [get_cells -of_objects $first_pin]] {
                expr {[get_property $pin is_register_clock] ? $pin : [continue]}
            }]
            if {[llength $clock_pins] == 0} { check_fail "no clock pin on the launching cell of [get_full_name $first_pin]" }
            set launch [get_property [lindex $clock_pins 0] [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
            incr cells
            set cell_delay [expr {[expr {[[lindex $points 0] arrival] * 1e9}] - $launch}]
        }
        set last ""
        foreach point $points {
            set pin [$point pin]
            set arrival [expr {[$point arrival] * 1e9}]
            if {$last ne ""} {
                set step [expr {$arrival - $last}]
                if {[$pin is_driver] && [ref_of $pin] ne "port"} {
                    incr cells
                    set cell_delay [expr {$cell_delay + $step}]
                    set inst [get_cells -of_objects $pin]
                    if {[regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]} {
                        set buffer_delay [expr {$buffer_delay + $step}]
                    }
                    if {[string match sg13g2_dlygate* [get_property $inst ref_name]] ||
                        [string match hold* [get_name $inst]]} { incr delay_cells }
                } else {
                    set wire_delay [expr {$wire_delay + $step}]
                }
            }
            set last $arrival
        }
        set end_pin [[lindex $points end] pin]
        set capture [expr {[$path target_clk_delay] * 1e9}]
        set crpr [expr {[$path check_crpr] * 1e9}]
        puts $out [join [list $kind $corner [format %.3f $slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            $cells [format %.3f $cell_delay] [format %.3f $wire_delay] $delay_cells [format %.3f $buffer_delay] \
            [format %.3f $launch] \
            [format %.3f $capture] [format %.3f $crpr] [ref_of $first_pin] [ref_of $end_pin]] \t]
        if {$slack < 0.0} { incr count }
    }
    puts "$check_name: $kind at the $corner corner: $count failing endpoints, [llength $paths] under $margin ns"
}
close $out
puts "$check_name: wrote [check_env CHECK_TRIAL_OUT]"
