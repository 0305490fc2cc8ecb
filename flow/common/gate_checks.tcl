# Flow gate on a placed database

source $::env(FLOW_DIR)/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/$::env(FLOW_GATE_STAGE).odb
source flow/common/libraries.tcl
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
set failures {}

# Apply a case
# A case script damages the loaded design or names other constraints, to show that the gate catches it.
if {[info exists ::env(FLOW_GATE_CASE)] && $::env(FLOW_GATE_CASE) ne ""} {
    puts "gate: applying case $::env(FLOW_GATE_CASE)"
    source $::env(FLOW_GATE_CASE)
}
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] end-1]

# Refuse constraints that match nothing
# Each name or pattern of a query must find an object, so a renamed port or register stops the flow.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query gate_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [gate_QUERY {*}$args]
        if {"-quiet" in $args || "-filter" in $args || "-of_objects" in $args} { return $found }
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {[llength [gate_QUERY {*}$options $pattern]] == 0} { error "gate: QUERY $pattern matches nothing" }
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    lappend failures "constraints: $message"
}
source $platform_dir/setRC.tcl
source flow/common/via_rc.tcl

# Check the constraints
# check_setup writes a line for each unconstrained endpoint, missing port delay, unclocked register or loop.
check_setup -verbose > $reports/gate_check_setup_$mode.rpt
set report [open $reports/gate_check_setup_$mode.rpt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
    lappend failures "check_setup in mode $mode: [lindex [split $text \n] 0]"
}

# Check the placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# Check the macros
# Each macro is fixed, inside the core, on the manufacturing grid, in an allowed orientation, and apart
# from the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $macro_orients} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the supply pins
# Every supply pin of a cell or macro is on the net of its kind, and both nets reach their pins.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_pins
            if {$open_pins <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# Verdict
foreach failure $failures {
    puts "gate: FAIL $failure"
}
if {[llength $failures]} {
    error "gate: [llength $failures] faults in mode $mode"
}
puts "gate: mode $mode passes: constraints match, every endpoint is constrained, placement and macros are legal, supplies are joined"
