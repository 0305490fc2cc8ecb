# Flat timing across the levels

set check_name flat-timing
source scripts/timing_view.tcl
set mode [check_env CHECK_MODE]
set figures [open [check_env CHECK_FIGURES] w]

proc figure {name value} {
    puts $::figures [join [list $name $::corner [format %.3f $value] 0.0 min] \t]
    puts [format "%s: %-24s %9.3f ns" $::check_name $name $value]
}

# Report the worst paths
foreach {kind side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 3 -endpoint_path_count 1]
    if {![llength $paths]} { check_fail "no $kind path is timed in mode $mode" }
    foreach path $paths {
        puts [format "%s: %s %8.3f ns from %s to %s" $check_name $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Sum the slack
foreach {kind side} {setup max hold min} {
    figure "$kind WNS in $mode" [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    figure "$kind TNS in $mode" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

puts $figures "complete\t$corner"
close $figures
puts "$check_name: mode $mode, $corner corner timed"
