# Top floorplan check

# Targets of the specification
set channel_limit 50.0
set lane_orient R0
set target_utilization 58.0
set top_layer TopMetal1
set grid_layers {TopMetal2 TopVia2}
set west_patterns {fb_*}
set east_patterns {bf_* tx_axis_* rx_axis_* net_clk net_rst_n}
set clock_pin core_clk
# core_clk may stand one south pin pitch (three Metal2 tracks) either side of the die's centre line.
set clock_pin_window 1.44
# The specification asks for about 1.3 to 1, which is read to two figures.
set target_aspect 1.3
set aspect_window 0.05

# Flow settings
source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/pin_order.tcl

# Inputs
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check: FAIL, no input given in $name"
        exit 1
    }
    if {![file isfile $::env($name)]} {
        puts "check: FAIL, missing input $::env($name)"
        exit 1
    }
    return $::env($name)
}
set placed_def [input CHECK_DEF]
set routed_def [input CHECK_ROUTED_DEF]
set lane_lef [input CHECK_LANE_LEF]
set gds [input CHECK_GDS]
set python [expr {[info exists ::env(CHECK_PYTHON)] ? $::env(CHECK_PYTHON) : "python3"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $lane_lef]
set layer_map $platform_dir/sg13g2.map
foreach file [concat $lefs $layer_map] {
    if {![file isfile $file]} {
        puts "check: FAIL, missing input $file"
        exit 1
    }
}

# Placed top
foreach lef $lefs { read_lef $lef }
read_def $placed_def
puts "check: placed top from $placed_def, lane abstract from $lane_lef"

# Routed top
# The routed layout goes into a database of its own, so both can stay open side by side.
set routed_db [odb::dbDatabase_create]
foreach lef $lefs { odb::read_lef $routed_db $lef }
if {[odb::read_def [$routed_db getTech] $routed_def] eq "NULL"} {
    puts "check: FAIL, $routed_def cannot be read"
    exit 1
}
set routed [[$routed_db getChip] getBlock]
puts "check: routed top from $routed_def"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# Apply a case
# A case script damages the loaded layouts or the settings, to show that the check catches it.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: applying case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Open items
# A miss whose key (top_floorplan_ and the item) stands in signoff/pending is reported as open. An item that
# cannot be measured fails in any case.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(top_floorplan_\w+)\s} "$line " -> key]} { lappend pending $key }
    }
    close $file
}
set failures {}
set open_items 0
proc judge {item met text} {
    if {$met} {
        puts "check: $item $text: PASS"
    } elseif {"top_floorplan_$item" in $::pending} {
        puts "check: $item $text: OPEN (signoff/pending top_floorplan_$item)"
        incr ::open_items
    } else {
        lappend ::failures $item
        puts "check: $item $text: FAIL"
    }
}
proc unmeasured {item reason} {
    lappend ::failures $item
    puts "check: $item cannot be measured, $reason: FAIL"
}
proc detail {text} { puts "check:   $text" }
proc um {value} { expr {$value / $::dbu} }

# Lanes
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes $inst }
}
set by_name [lmap pair [lsort -dictionary -index 0 [lmap inst $lanes {list [$inst getName] $inst}]] {lindex $pair 1}]
set by_x [lmap pair [lsort -integer -index 0 [lmap inst $lanes {list [[$inst getBBox] xMin] $inst}]] {lindex $pair 1}]
set lane_view [[ord::get_db] findMaster $lane_master]
if {[llength $lanes] != $lane_count || $lane_view eq "NULL"} {
    foreach item {channels lane_orientation lane_order} {
        unmeasured $item "the top holds [llength $lanes] instances of $lane_master, not $lane_count"
    }
    set lane_bottom [$die yMax]
} else {
    set lane_bottom [tcl::mathfunc::min {*}[lmap inst $lanes {[$inst getBBox] yMin}]]

    # Lane orientation
    set orients [lmap inst $by_name {$inst getOrient}]
    judge lane_orientation [expr {[lsort -unique $orients] eq $lane_orient}] \
        "[join $orients { }] for [join [lmap inst $by_name {$inst getName}] { }], target $lane_orient (N) for all"

    # Lane order
    set west_to_east [lmap inst $by_x {$inst getName}]
    judge lane_order [expr {$by_x eq $by_name}] "[join $west_to_east { }] from west to east, target instance-name order"

    # Channels
    # A channel is the gap between neighbouring lanes. It is plain when no row and no cell of the top reaches
    # up beside the lanes.
    set gaps {}
    foreach west [lrange $by_x 0 end-1] east [lrange $by_x 1 end] {
        lappend gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master || ![$inst isPlaced]} continue
        if {[[$inst getBBox] yMax] > $lane_bottom} {
            incr intruders
            if {$intruders <= 5} { detail "cell [$inst getName] reaches up beside the lanes" }
        }
    }
    set high_rows 0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > $lane_bottom} { incr high_rows }
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    judge channels [expr {$widest <= $channel_limit && $narrowest >= 0 && $intruders == 0 && $high_rows == 0}] \
        [format "%s um wide, %d cells and %d rows beside the lanes, target at most %.0f um and plain" \
            [join [lmap gap $gaps {format %.2f $gap}] { }] $intruders $high_rows $channel_limit]
}

# Pin sides
# Each pin takes the edge of the specification's patterns, and pin_order.tcl must agree with them.
proc expand_pins {names} {
    set pins {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus msb lsb]} {
            set step [expr {$msb > $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
        } else {
            lappend pins $name
        }
    }
    return $pins
}
proc pin_edges {term} {
    global die
    set edges {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set touched {}
            if {[$box xMin] == [$die xMin]} { lappend touched west }
            if {[$box xMax] == [$die xMax]} { lappend touched east }
            if {[$box yMin] == [$die yMin]} { lappend touched south }
            if {[$box yMax] == [$die yMax]} { lappend touched north }
            lappend edges $touched
        }
    }
    if {![llength $edges]} { return {} }
    set common [lindex $edges 0]
    foreach touched [lrange $edges 1 end] {
        set kept {}
        foreach edge $common { if {$edge in $touched} { lappend kept $edge } }
        set common $kept
    }
    return $common
}
set listed [dict create]
foreach name [expand_pins $west_pins] { dict set listed $name west }
foreach name [expand_pins $east_pins] { dict set listed $name east }
set misplaced 0
set counted [dict create west 0 east 0]
foreach term [$block getBTerms] {
    set name [$term getName]
    set side ""
    foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_patterns { if {[string match $pattern $name]} { set side east } }
    set order_side [expr {[dict exists $listed $name] ? [dict get $listed $name] : ""}]
    if {$order_side ne $side} {
        incr misplaced
        detail "pin_order.tcl puts $name on the [expr {$order_side eq "" ? "south" : $order_side}] edge, not the [expr {$side eq "" ? "south" : $side}]"
    }
    dict unset listed $name
    if {$side eq ""} continue
    dict incr counted $side
    set edges [pin_edges $term]
    if {$side ni $edges} {
        incr misplaced
        if {$misplaced <= 8} { detail "pin $name lies on the [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge, not the $side" }
    }
}
foreach name [dict keys $listed] {
    incr misplaced
    detail "pin $name of pin_order.tcl is missing"
}
foreach pattern [concat $west_patterns $east_patterns] {
    set found 0
    foreach term [$block getBTerms] { if {[string match $pattern [$term getName]]} { set found 1; break } }
    if {!$found} {
        incr misplaced
        detail "no pin matches $pattern"
    }
}
judge pin_sides [expr {$misplaced == 0}] [format "%d pins on the west edge and %d on the east edge, %d misplaced, target none" \
    [dict get $counted west] [dict get $counted east] $misplaced]

# Clock pin
set term [$block findBTerm $clock_pin]
if {$term eq "NULL" || ![llength [$term getBPins]]} {
    unmeasured clock_pin "the top has no placed pin $clock_pin"
} else {
    set centres [lmap box [[lindex [$term getBPins] 0] getBoxes] {expr {([$box xMin] + [$box xMax]) / 2.0}}]
    set centre_line [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set offset [um [expr {[lindex $centres 0] - $centre_line}]]
    set south [expr {"south" in [pin_edges $term]}]
    judge clock_pin [expr {$south && abs($offset) <= $clock_pin_window}] \
        [format "%s on the %s edge, %.2f um from the centre line at x %.2f um, target south edge within %.2f um" \
            $clock_pin [expr {$south ? "south" : "wrong"}] $offset [um $centre_line] $clock_pin_window]
}

# Band utilization
# The band is every row under the lanes. Cells count by their centre, and fill and tap cells are left out.
set band_rows_found 0
set room 0.0
set band_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $lane_bottom} continue
    incr band_rows_found
    set room [expr {$room + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    if {![llength $band_box]} {
        set band_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $band_box x1 y1 x2 y2
        set band_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
proc inside {box x y} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}
set regions {}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend regions [$region getName] [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        set region_used([$region getName]) 0.0
    }
}
set used 0.0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[llength $band_box] && [inside $band_box $x $y]} { set used [expr {$used + $area}] }
    foreach {name region} $regions {
        if {[inside $region $x $y]} { set region_used($name) [expr {$region_used($name) + $area}] }
    }
}
foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    set share [expr {100.0 * $region_used($name) * $dbu * $dbu / (double($x2 - $x1) * ($y2 - $y1))}]
    puts [format "check: island %-5s x %8.2f to %8.2f um, %.1f%% of its rows" $name [um $x1] [um $x2] $share]
}
if {$band_rows_found == 0} {
    unmeasured band_utilization "the top has no rows under the lanes"
} else {
    # The band grows by whole rows, and one row moves its utilization by about the target over the row
    # count, so the window is one such step either side of the target.
    set utilization [expr {100.0 * $used / $room}]
    set utilization_window [expr {$target_utilization / $band_rows_found}]
    judge band_utilization [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
        [format "%.1f%% (%.0f um2 of cells in %d rows of %.0f um2, %d fill and tap cells left out), target %.0f%% +- %.2f" \
            $utilization $used $band_rows_found $room $left_out $target_utilization $utilization_window]
}

# Aspect
# The lanes fix the die's width and most of its height, so only the band's row count moves the aspect. The
# rows that meet the window are worked out as the floorplan script builds the outline.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set fitting {}
if {$lane_view ne "NULL"} {
    set lane_height [expr {[$lane_view getHeight] / $dbu}]
    for {set rows 1} {$rows <= 1000} {incr rows} {
        set height [expr {(1 + $rows + $lane_halo_rows) * $row_height + $lane_height + $edge_margin}]
        set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
        if {abs($die_width / $height - $target_aspect) <= $aspect_window} { lappend fitting $rows }
    }
}
if {[llength $fitting]} {
    puts [format "check: with this lane, a band of %d to %d rows gives %.2f to %.2f" [lindex $fitting 0] \
        [lindex $fitting end] [expr {$target_aspect - $aspect_window}] [expr {$target_aspect + $aspect_window}]]
}
judge aspect [expr {abs($aspect - $target_aspect) <= $aspect_window}] \
    [format "%.3f (%.2f x %.2f um), target %.2f +- %.2f" $aspect $die_width $die_height $target_aspect $aspect_window]

# Routing layers
# Pins come from the placed top, and wires, special wires included, from the routed one.
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults 0
set flow_top [lindex [split $signal_layers -] end]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $limit} {
    incr layer_faults
    detail "place_settings.tcl routes signals up to $flow_top"
}
proc highest {level_name level layer} {
    upvar $level_name current
    if {[lindex $current 0] < $level} { set current [list $level [$layer getName]] }
}
set pin_top {0 none}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            highest pin_top [$layer getRoutingLevel] $layer
            if {[$layer getRoutingLevel] > $limit} {
                incr layer_faults
                detail "pin [$term getName] lies on [$layer getName]"
            }
        }
    }
}
if {[$routed getName] ne [$block getName] || [[$routed getDieArea] dx] != [$die dx] || [[$routed getDieArea] dy] != [$die dy]} {
    unmeasured routing_layers "$routed_def holds another design or outline"
} else {
    set wire_top {0 none}
    set wired 0
    set decoder [odb::dbWireDecoder]
    foreach net [$routed getNets] {
        set above 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr wired
            $decoder begin $wire
            while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$op == $::odb::dbWireDecoder_VIA} {
                    set layer [[$decoder getVia] getTopLayer]
                } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    set layer [[$decoder getTechVia] getTopLayer]
                } else {
                    set layer [$decoder getLayer]
                }
                highest wire_top [$layer getRoutingLevel] $layer
                if {[$layer getRoutingLevel] > $limit} { set above 1 }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                highest wire_top [$layer getRoutingLevel] $layer
                if {[$layer getRoutingLevel] > $limit} { set above 1 }
            }
        }
        if {$above} {
            incr layer_faults
            detail "net [$net getName] has wires above $top_layer"
        }
    }
    if {$wired == 0} {
        unmeasured routing_layers "$routed_def holds no routed net"
    } else {
        judge routing_layers [expr {$layer_faults == 0}] [format "pins up to %s, wires of %d routed nets up to %s, %d above, target up to %s" \
            [lindex $pin_top 1] $wired [lindex $wire_top 1] $layer_faults $top_layer]
    }
}

# Grid layers in the GDS
# The chip grid owns TopMetal2. TopMetal1 must show, or the layer numbers do not fit the GDS.
set arguments [list scripts/gds_layers.py --gds $gds --map $layer_map]
foreach name [concat $grid_layers $top_layer] { lappend arguments --layer $name }
if {[catch {exec $python {*}$arguments 2>@1} output]} {
    set lines [lsearch -all -inline -not -exact [split [string trim $output] \n] "child process exited abnormally"]
    unmeasured gds_topmetal2 "scripts/gds_layers.py stopped: [lindex $lines end]"
} else {
    set top_cell ""
    regexp {top cell (\S+),} $output -> top_cell
    foreach name [concat $grid_layers $top_layer] {
        set shapes($name) ""
        regexp "gds_layers: $name \\(GDS \[0-9,\]+\\) (\\d+) shapes" $output -> shapes($name)
    }
    if {$top_cell ne [$block getName]} {
        unmeasured gds_topmetal2 "the GDS's top cell is '$top_cell', not [$block getName]"
    } elseif {[lsearch -exact [lmap name [concat $grid_layers $top_layer] {set shapes($name)}] ""] >= 0} {
        unmeasured gds_topmetal2 "scripts/gds_layers.py gave no count for every layer"
    } elseif {$shapes($top_layer) == 0} {
        unmeasured gds_topmetal2 "the GDS holds no $top_layer shape"
    } else {
        set found [tcl::mathop::+ {*}[lmap name $grid_layers {set shapes($name)}]]
        set counts [join [lmap name $grid_layers {format "%d on %s" $shapes($name) $name}] {, }]
        judge gds_topmetal2 [expr {$found == 0}] \
            "shapes in [file tail $gds]: $counts ($shapes($top_layer) on $top_layer), target none on the grid's layers"
    }
}

# Verdict
if {[llength $failures]} {
    puts "check: [llength $failures] faults in [join $failures {, }]"
    exit 1
}
puts "check: top floorplan targets met, $open_items of them open in signoff/pending"
