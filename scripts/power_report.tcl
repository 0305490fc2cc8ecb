# Standard-cell power of one simulation run

set check_name power-ratio
source scripts/timing_view.tcl
set run [check_env CHECK_RUN]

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

# Report the power without the macros
with_output_to_variable text { report_power -format json -digits 6 }
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $text -> total]} { check_fail "unreadable power report" }
if {![regexp {"Macro"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $text -> macro]} { check_fail "unreadable power report" }
report_power
set cells [expr {$total - $macro}]
puts [format "%s: %s run, %.4f mW in the standard cells, %.4f mW in the macros" $check_name $run \
    [expr {$cells * 1e3}] [expr {$macro * 1e3}]]

set figures [open [check_env CHECK_FIGURES] w]
puts $figures [join [list $run $cells $macro $annotated $bare] \t]
close $figures
