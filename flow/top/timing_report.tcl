# Timing summary of a stage

# Worst and total slack of one path group
proc group_slack {group delay corner} {
    sta::with_output_to_variable text \
        [list report_checks -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 100000 -format end]
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    list $worst $total
}

# Setup at the slow corner and hold at both corners, for each clock and the crossings
proc timing_summary {stage reports} {
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 > $reports/${stage}_hold_fast.rpt
    report_checks -path_delay min -corner slow -group_path_count 20 > $reports/${stage}_hold_slow.rpt
    foreach group {core_clk net_clk {path delay}} {
        lassign [group_slack $group max slow] setup_worst setup_total
        lassign [group_slack $group min fast] fast_worst fast_total
        lassign [group_slack $group min slow] slow_worst slow_total
        if {$fast_worst eq ""} {
            set hold "no hold check"
        } else {
            set hold [format "hold wns %s ns, tns %.3f ns (fast), wns %s ns (slow)" $fast_worst $fast_total $slow_worst]
        }
        puts [format "%s: %-11s setup wns %s ns, tns %.3f ns (slow); %s" $stage $group $setup_worst $setup_total $hold]
    }
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $stage [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Cells and area of the top, fill and lanes aside
proc cell_summary {stage fill_cells} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_cells} continue
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts [format "%s: %d cells of the top, %.0f um2" $stage $cells $area]
}

# Use of each island's rows
# A cell counts for the island that holds its centre.
proc island_summary {stage fill_cells} {
    set block [ord::get_db_block]
    set boxes [island_boxes]
    set cells [dict create]
    set used [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_cells} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {name island} $boxes {
            lassign $island x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                dict incr cells $name
                set area [expr {[$master getWidth] * double([$master getHeight])}]
                dict set used $name [expr {[dict exists $used $name] ? [dict get $used $name] + $area : $area}]
                break
            }
        }
    }
    dict for {name island} $boxes {
        lassign $island x_min y_min x_max y_max
        set area [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
        set count [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0}]
        set share [expr {100.0 * $area / (($x_max - $x_min) * double($y_max - $y_min))}]
        puts [format "%s: island %-5s %5d cells, %.1f%% of its rows used" $stage $name $count $share]
    }
}
