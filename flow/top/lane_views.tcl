# Lane abstract views

# The lanes are hardened blocks, read as the LEF and the Liberty of each corner that flow/lane_abstract.tcl writes.
if {![info exists open_database]} {
    read_lef -library $::env(LANE_LEF)
}
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)

# Output pins whose load limit a view sets below the flow's
# The flow reads the slow and the fast view, and sign-off the typical one too, which holds some outputs to
# 0.3 pF where the others allow 0.6 pF. Returns those pins with the lower limit.
proc lane_tight_outputs {typical_lib flow_lib} {
    set limits {}
    foreach file [list $typical_lib $flow_lib] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set found [dict create]
        foreach {match name limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;[^\}]*?max_capacitance : ([0-9.]+);} $text] {
            dict set found $name $limit
        }
        lappend limits $found
    }
    lassign $limits typical flow
    set tight {}
    dict for {name limit} $typical {
        if {[dict exists $flow $name] && $limit < [dict get $flow $name]} { lappend tight $name $limit }
    }
    return $tight
}
