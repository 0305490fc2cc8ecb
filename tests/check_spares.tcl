# Spare cell check of one database

# Stop without a verdict
# A check that cannot run exits with 2, so that no caller takes it for a list of faults.
proc stop {message} {
    puts "spares: FAIL, $message"
    exit 2
}

# Check the inputs
foreach name {SPARES_ODB SPARES_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no input given in $name" }
}
set database $::env(SPARES_ODB)
set level $::env(SPARES_LEVEL)
if {$level ni {lane top}} { stop "SPARES_LEVEL is $level, not lane or top" }
if {![file isfile $database]} { stop "missing database $database" }

# Read the used list
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set used_file $::env(SPARES_USED)
    if {![file isfile $used_file]} { stop "missing used list $used_file" }
    set handle [open $used_file]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        if {[llength [regexp -all -inline {\S+} $line]] != 1} {
            stop "line $number of $used_file holds more than one name"
        }
        lappend used $line
    }
    close $handle
    if {$level eq "lane" && [llength $used]} { stop "the lane's check takes no used list" }
    puts "spares: [llength $used] used spares listed in $used_file"
}

# Read the database
read_db $database
source flow/common/spares.tcl
set spares [spare_insts]
if {![llength $spares]} { stop "no spare cell in $database" }
puts "spares: $level database $database, [llength $spares] spare cells"

# Run the lane's check
if {$level eq "lane"} {
    source flow/lane/floorplan_settings.tcl
    source flow/lane/route_procs.tcl
    set clusters [expr {[llength $spare_clusters] / 3}]
    puts "spares: checking $clusters clusters of spare_clusters with spare_faults"
    set faults [spare_faults $spare_clusters]
}

# Run the top's check
if {$level eq "top"} {
    source flow/top/clock_report.tcl
    source flow/top/spare_checks.tcl
    puts "spares: checking the top's clusters with top_spare_faults"
    set faults [top_spare_faults $used found]
    set clusters [dict size $found]
}

# Report the verdict
foreach fault $faults { puts "spares: fault: $fault" }
if {[llength $faults]} {
    puts "spares: FAIL [llength $faults] faults"
    exit 1
}
puts "spares: PASS $clusters clusters"
