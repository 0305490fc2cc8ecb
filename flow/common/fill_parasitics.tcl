# Fill in extraction

# Ground the fill
# The extractor counts fill shapes only in part (ground capacitance, no coupling or shielding), so each one
# becomes a special wire of a ground net of its own before extraction. Databases and DEFs must keep the fill
# as fill, so a session grounds it after writing them, or puts it back with restore_fill before.
proc ground_fill {} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block FILL_GROUND]
    if {$net eq "NULL"} { error "ground_fill: the net FILL_GROUND exists already" }
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach fill [$block getFills] {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
        odb::dbFill_destroy $fill
        incr count
    }
    return $count
}

# Put the grounded fill back as fill
proc restore_fill {} {
    set block [ord::get_db_block]
    set net [$block findNet FILL_GROUND]
    if {$net eq "NULL"} { error "restore_fill: no grounded fill" }
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            odb::dbFill_create $block 0 0 [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr count
        }
    }
    odb::dbNet_destroy $net
    return $count
}
