# Metal fill of one level

set check_name check-fill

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

set level [check_env CHECK_FILL_LEVEL]
set def [check_file [check_env CHECK_FILL_DEF]]
set odb [check_file [check_env CHECK_FILL_ODB]]
set spef [check_file [check_env CHECK_FILL_SPEF]]
set layers [check_env CHECK_FILL_LAYERS]
set out [check_env CHECK_FILL_OUT]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
check_file $rules
file mkdir $out
set faults {}

# Total capacitance of a parasitics file
proc total_capacitance {path} {
    set handle [open $path]
    set total 0.0
    set nets 0
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            if {![regexp {^\*D_NET\s+\S+\s+([-0-9.eE+]+)\s*$} $line -> capacitance]} {
                close $handle
                check_fail "unparsed line in $path: $line"
            }
            set total [expr {$total + $capacitance}]
            incr nets
        }
    }
    close $handle
    if {$nets == 0} { check_fail "no net in $path" }
    return [list $total $nets]
}

# Count the fill of the DEF
# Each shape of the FILLS section is one RECT or POLYGON after its LAYER.
set handle [open $def]
set inside 0
set seen 0
set def_counts [dict create]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "FILLS"} {
        set inside 1
        set seen 1
    } elseif {$inside && [lrange $words 0 1] eq {END FILLS}} {
        set inside 0
    } elseif {$inside} {
        if {[lrange $words 0 1] eq {- LAYER}} { set layer [lindex $words 2] }
        set shapes [expr {[llength [lsearch -all $words RECT]] + [llength [lsearch -all $words POLYGON]]}]
        if {$shapes == 0 && ![regexp {^\s*(\+.*|;)?\s*$} $line] && [lrange $words 0 1] ne {- LAYER}} {
            close $handle
            check_fail "unparsed line in the FILLS of $def: $line"
        }
        if {$shapes > 0} {
            if {![info exists layer]} { check_fail "fill without a layer in $def: $line" }
            dict incr def_counts $layer $shapes
        }
    }
}
close $handle
if {!$seen} { puts "$check_name: $def has no FILLS section" }

# Count the fill of the database
read_db $odb
set block [ord::get_db_block]
set die [expr {double([[$block getDieArea] area])}]
set odb_counts [dict create]
set odb_areas [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr odb_counts $layer
    dict set odb_areas $layer [expr {([dict exists $odb_areas $layer] ? [dict get $odb_areas $layer] : 0.0) \
        + double([$box dx]) * [$box dy]}]
}

# Judge the counts
# Every layer of the level needs fill in the DEF, no other layer may have any, and the database that the
# DEF was written from must hold the same shapes.
foreach layer [lsort -unique [concat $layers [dict keys $def_counts] [dict keys $odb_counts]]] {
    set in_def [expr {[dict exists $def_counts $layer] ? [dict get $def_counts $layer] : 0}]
    set in_odb [expr {[dict exists $odb_counts $layer] ? [dict get $odb_counts $layer] : 0}]
    set share [expr {[dict exists $odb_areas $layer] ? 100.0 * [dict get $odb_areas $layer] / $die : 0.0}]
    puts [format "%s: %s %-9s %7d shapes in the DEF, %7d in the database, %5.2f%% of the die" \
        $check_name $level $layer $in_def $in_odb $share]
    if {$layer in $layers && $in_def == 0} { lappend faults "no $layer fill in $def" }
    if {$layer ni $layers && $in_def > 0} {
        lappend faults "$in_def shapes of $layer fill in $def, a layer that the $level leaves empty"
    }
    if {$in_def != $in_odb} { lappend faults "$layer fill differs between $def and $odb" }
}

# Extract with the fill grounded, as the final stage does, and without fill
source flow/common/fill_parasitics.tcl
define_process_corner -ext_model_index 0 X
set grounded [ground_fill]
extract_parasitics -ext_model_file $rules
write_spef $out/grounded.spef
odb::dbNet_destroy [$block findNet FILL_GROUND]
extract_parasitics -ext_model_file $rules
write_spef $out/bare.spef
puts "$check_name: $level extracted with $grounded fill shapes grounded and without them"

# Judge the parasitics
# The final parasitics must equal an extraction with the fill grounded. The tolerance of 0.1% lies far
# below what the fill adds, and the check cannot tell the two apart unless the fill adds twice as much.
set tolerance 0.1
lassign [total_capacitance $spef] final nets
lassign [total_capacitance $out/grounded.spef] with_fill
lassign [total_capacitance $out/bare.spef] without_fill
set added [expr {100.0 * ($with_fill - $without_fill) / $without_fill}]
set gap [expr {100.0 * ($final - $with_fill) / $with_fill}]
puts [format "%s: %s total capacitance %.3f pF in %d nets of %s" $check_name $level $final $nets $spef]
puts [format "%s: %s extracted %.3f pF with the fill grounded, %.3f pF without fill, %+.2f%%" \
    $check_name $level $with_fill $without_fill $added]
if {$added < 2 * $tolerance} {
    lappend faults [format "the fill adds %.2f%% of capacitance, too little to judge the parasitics by" $added]
}
if {abs($gap) > $tolerance} {
    lappend faults [format "%s differs by %+.2f%% from the extraction with grounded fill" $spef $gap]
}

# Verdict
foreach fault $faults { puts "$check_name: fault: $fault" }
if {[llength $faults]} { check_fail "$level, [llength $faults] faults" }
puts "$check_name: PASS $level, fill on [join $layers {, }] and counted in the parasitics"
