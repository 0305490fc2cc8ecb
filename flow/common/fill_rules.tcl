# Metal fill rules

# Fill shapes of each layer
# The numbers follow the SG13G2 Layout Rules, sections 5.18 Metal(n):filler and 5.23 TopMetal1:filler, and
# the kit's rule table. Shapes are width by height in um, turned on upright layers, and stay between the
# minimum and the maximum filler width (MFil.a1 and a2, 1.0 to 5.0 um; TM1Fil.a and a1, 5.0 to 10.0 um).
# Metal fill keeps 1.2 um from other fill, the pitch of the kit's own filler, against 0.42 um (MFil.b,
# 0.6 um in the rule table). TopMetal1 fill keeps 3.0 um (TM1Fil.b).
# The space to drawn metal is wider than MFil.c (0.42 um) and TM1Fil.c (3.0 um), to keep the coupling
# that fill adds to wires small: 1.0 um on Metal3 to Metal5 and 4.0 um on TopMetal1. Metal1 and Metal2
# keep 0.6 um and take 1 um squares too, because cell pins and the densest routing leave them little
# room, and with 1.0 um the top's Metal2 stayed at 34.85% against the kit's 35% (M2.j).
# Fill keeps half its own spacing from the die's edge, so that fill of the chip outside keeps the spacing.
set fill_rules {
    Metal1    {gds 8   shapes {{5.0 2.0} {2.0 1.0} {1.0 1.0}} to_fill 1.2 to_metal 0.6 to_edge 0.6}
    Metal2    {gds 10  shapes {{5.0 2.0} {2.0 1.0} {1.0 1.0}} to_fill 1.2 to_metal 0.6 to_edge 0.6}
    Metal3    {gds 30  shapes {{5.0 2.0} {2.0 1.0}} to_fill 1.2 to_metal 1.0 to_edge 0.6}
    Metal4    {gds 50  shapes {{5.0 2.0} {2.0 1.0}} to_fill 1.2 to_metal 1.0 to_edge 0.6}
    Metal5    {gds 67  shapes {{5.0 2.0} {2.0 1.0}} to_fill 1.2 to_metal 1.0 to_edge 0.6}
    TopMetal1 {gds 126 shapes {{10.0 5.0} {5.0 5.0}} to_fill 3.0 to_metal 4.0 to_edge 1.5}
}

# The kit's layer map puts fill on datatype 22 of each layer
set fill_datatype 22

# Write the rules of some layers for density_fill
proc write_fill_rules {path layers} {
    set entries {}
    foreach layer $layers {
        set rule [dict get $::fill_rules $layer]
        set widths [lmap shape [dict get $rule shapes] { lindex $shape 0 }]
        set heights [lmap shape [dict get $rule shapes] { lindex $shape 1 }]
        lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
      "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
            $layer [dict get $rule gds] $layer [dict get $rule to_edge] $::fill_datatype [join $widths ", "] \
            [join $heights ", "] [dict get $rule to_fill] [dict get $rule to_metal]]
    }
    set handle [open $path w]
    puts $handle "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
    close $handle
}

# Count the fill of each layer
# Returns the count, the share of the die in percent and the shapes that reach into a block on a layer
# that the block's own pins or obstructions use.
proc fill_summary {} {
    set block [ord::get_db_block]
    set die [expr {double([[$block getDieArea] area])}]
    set owners {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set layers {}
        foreach shape [$master getObstructions] { lappend layers [[$shape getTechLayer] getName] }
        foreach mterm [$master getMTerms] {
            foreach pin [$mterm getMPins] {
                foreach shape [$pin getGeometry] {
                    if {[$shape getTechLayer] ne "NULL"} { lappend layers [[$shape getTechLayer] getName] }
                }
            }
        }
        lappend owners [$inst getBBox] [lsort -unique $layers]
    }
    set summary {}
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        set box [$fill getRect]
        if {![dict exists $summary $layer]} { dict set summary $layer {count 0 area 0.0 inside 0} }
        dict with summary $layer {
            incr count
            set area [expr {$area + double([$box dx]) * [$box dy]}]
            foreach {bounds layers} $owners {
                if {$layer in $layers && [$box xMin] < [$bounds xMax] && [$box xMax] > [$bounds xMin]
                        && [$box yMin] < [$bounds yMax] && [$box yMax] > [$bounds yMin]} {
                    incr inside
                    break
                }
            }
        }
    }
    dict for {layer figures} $summary {
        dict set summary $layer area [expr {100.0 * [dict get $figures area] / $die}]
    }
    return $summary
}
