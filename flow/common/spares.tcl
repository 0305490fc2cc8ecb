# Spare cell clusters

# Cluster members
# Each entry gives the instance suffix, the cell and the value of each tied input. Logic and data inputs are
# tied low and resets high, and every output is left open for a later metal-only change to use.
set ::spare_members {
    nand2_0 sg13g2_nand2_1 {A 0 B 0}
    nand2_1 sg13g2_nand2_1 {A 0 B 0}
    nor2_0 sg13g2_nor2_1 {A 0 B 0}
    nor2_1 sg13g2_nor2_1 {A 0 B 0}
    inv_0 sg13g2_inv_1 {A 0}
    inv_1 sg13g2_inv_1 {A 0}
    aoi21_0 sg13g2_a21oi_1 {A1 0 A2 0 B1 0}
    oai21_0 sg13g2_o21ai_1 {A1 0 A2 0 B1 0}
    mux2_0 sg13g2_mux2_1 {A0 0 A1 0 S 0}
    xor2_0 sg13g2_xor2_1 {A 0 B 0}
    buf_0 sg13g2_buf_1 {A 0}
    flop_0 sg13g2_sdfrbp_1 {D 0 RESET_B 1}
    flop_1 sg13g2_sdfrbp_1 {D 0 RESET_B 1}
}
set ::spare_pins_per_tie 8

# Row that holds a point, and the site grid of that row
proc spare_row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "spares: no row holds ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Make one cluster
# The cells are put in rows from the lower left corner at x_um, y_um, no row wider than width_um, and
# fixed. The flops hang on the clock net of their region and take scan_enable_net, so the stitch puts them
# into a chain of their domain. The logic and the tie cells and nets are marked do-not-touch to keep them
# out of tie splitting and resizing; the flops are not, because the clock tree builder must reach them.
proc create_spare_cluster {name x_um y_um width_um clock_net scan_enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set prefix spare_$name

    # Cells and their tied pins
    set insts {}
    set tied [dict create 0 {} 1 {}]
    foreach {suffix master_name pins} $::spare_members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        lappend insts $inst
        foreach {pin value} $pins { dict lappend tied $value [$inst findITerm $pin] }
        if {[$master isSequential]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable_net
        }
    }

    # Shared tie cells
    # A tie net is named after its tie cell with _net added, because a Verilog netlist may not give a net and
    # an instance the same name, and the netlist readers of sign-off stop on it.
    set tie_nets {}
    foreach {value master_name pin_name kind} {0 sg13g2_tielo L_LO lo 1 sg13g2_tiehi L_HI hi} {
        set pins [dict get $tied $value]
        set index 0
        for {set first 0} {$first < [llength $pins]} {incr first $::spare_pins_per_tie} {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_tie${kind}_$index]
            set net [odb::dbNet_create $block ${prefix}_tie${kind}_${index}_net]
            [$tie findITerm $pin_name] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $::spare_pins_per_tie - 1}]] { $iterm connect $net }
            lappend insts $tie
            lappend tie_nets $net
            incr index
        }
    }

    # Place in rows from the corner, each cell in its row's orientation, and fix
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set right [expr {$x + round($width_um * $dbu)}]
    set row [spare_row_at $x $y]
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set start_x $x
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $right && $x > $start_x} {
            set row [spare_row_at $start_x [expr {[[$row getBBox] yMax] + 1}]]
            set x $start_x
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr x $width
    }

    # Nothing may overlap the cluster
    foreach inst $insts {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other in $insts || [$other getPlacementStatus] in {NONE UNPLACED}} continue
            set obox [$other getBBox]
            if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] &&
                [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
                error "spares: [$inst getName] overlaps [$other getName]"
            }
        }
    }
    foreach inst $insts {
        $inst setPlacementStatus LOCKED
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    return $insts
}

# Spare instances of the block
proc spare_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

# Clock port behind a clock pin
# The trace passes buffers, inverters, clock gates and a mux's first data input.
proc spare_clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return "none" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
        }
        if {$driver eq ""} { return "none" }
        set next ""
        foreach pin {CLK A A0 I} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "none" }
        set net [$next getNet]
    }
    return "none"
}

# Hand-off list of the spare cells: name, cell, lower left x and y in um, orientation, clock port
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $path w]
    puts $out "# Spare cells of [$block getName], written by the layout flow's final stage"
    puts $out "# name cell x_um y_um orientation clock"
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
        lassign [$inst getLocation] x y
        set clock -
        if {[$inst findITerm CLK] ne "NULL"} { set clock [spare_clock_port [$inst findITerm CLK]] }
        puts $out [format "%s %s %.2f %.2f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $clock]
        incr count
    }
    close $out
    return $count
}
