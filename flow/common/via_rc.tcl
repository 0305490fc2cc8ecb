# Via resistance of the kit

# Set every cut layer's resistance to the technology LEF's
# The platform's RC file gives Via1 to Via4 2 ohm and TopVia1 and TopVia2 0.4 and 0.22 ohm, a tenth of the
# technology LEF's 20, 4.0 and 2.2 ohm, which sign-off takes. Every extraction of the flow reads the values
# that the database holds, so this file follows the platform's and sets the LEF's. With the platform's
# values the flow timed a 1,694 um net with 76 vias 313 ps faster than sign-off did.
proc set_kit_via_resistance {tech_lef} {
    set handle [open $tech_lef]
    set text [read $handle]
    close $handle
    set layer ""
    set cut 0
    set count 0
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER { if {[llength $words] == 2} { set layer [lindex $words 1]; set cut 0 } }
            TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
            RESISTANCE {
                if {$cut && $layer ne ""} {
                    set_layer_rc -via $layer -resistance [expr {[lindex $words 1] / 1000.0}]
                    incr count
                    set layer ""
                }
            }
            END { if {[lindex $words 1] eq $layer} { set layer "" } }
        }
    }
    if {$count == 0} { error "via_rc: no via resistance found in $tech_lef" }
    return $count
}
set_kit_via_resistance $platform_dir/lef/sg13g2_tech.lef
