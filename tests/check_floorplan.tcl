# Lane floorplan and scan check

# Targets of the specification
set target_utilization 52.0
set region_limit 70.0
set chain_count 4
set chain_limit 650
set top_layer Metal5
set allowed_orients {R0 MX}

# Flow settings
source flow/lane/floorplan_settings.tcl
source flow/lane/place_settings.tcl
source flow/lane/pin_order.tcl

# Placed lane
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $sram_dir/lef/$master.lef }
read_def $::env(CHECK_DEF)
puts "check: [file tail $::env(CHECK_DEF)]"

# Apply a case
# A case script damages the loaded design or the settings, to show that the check catches it.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: applying case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]

# Open items
# A miss whose key (lane_floorplan_ and the target) stands in signoff/pending is reported as open.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(lane_floorplan_\w+)\s} "$line " -> key]} { lappend pending $key }
    }
    close $file
}
set failures {}
set open_items 0
proc fail {text {target ""}} {
    if {$target ne "" && "lane_floorplan_$target" in $::pending} {
        puts "check: OPEN $text (signoff/pending lane_floorplan_$target)"
        incr ::open_items
        return
    }
    lappend ::failures $text
    puts "check: FAIL $text"
}

# Settings against the targets
if {$scan_chain_count != $chain_count} { fail "place_settings.tcl asks for $scan_chain_count chains, not $chain_count" }
if {$scan_chain_limit > $chain_limit} { fail "place_settings.tcl allows $scan_chain_limit flops a chain, over $chain_limit" }
set top_signal_layer [lindex [split $signal_layers -] end]
if {[[$tech findLayer $top_signal_layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    fail "place_settings.tcl routes signals up to $top_signal_layer, above $top_layer"
}
foreach orient $macro_orients {
    if {$orient ni $allowed_orients} { fail "floorplan_settings.tcl turns a macro to $orient" }
}
if {$macro_halo_x <= 0 || $macro_halo_y <= 0} { fail "floorplan_settings.tcl keeps no halo round the macros" }

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
set macro_area 0.0
set column_right 0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    set column_right [expr {max($column_right, [$box xMax])}]
    set orient [$inst getOrient]
    if {$orient ni $allowed_orients} {
        fail "macro [$inst getName] is turned to $orient"
        continue
    }
    # Pins face logic: rows must lie within two halos beyond the pin edge.
    set reach [expr {round(2 * $macro_halo_y * $dbu + $row_height * $dbu)}]
    if {$orient eq "R0"} {
        set window [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    } else {
        set window [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
    }
    set facing 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $window 2] && [lindex $window 0] < [$row_box xMax] &&
            [$row_box yMin] < [lindex $window 3] && [lindex $window 1] < [$row_box yMax]} { set facing 1 }
    }
    if {!$facing} { fail "macro [$inst getName] ($orient) has no rows in front of its pin edge" }
}
puts [format "check: %d macros, pin edges checked" [llength $macros]]

# Keep-outs
# No cell stands within the halo of a macro, and Metal2 to Metal4 are blocked over every macro.
set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            incr intruders
            if {$intruders <= 3} { fail "cell [$inst getName] stands in the halo of [$macro getName]" }
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
                [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} { set covered 1 }
        }
        if {!$covered} { fail "$layer is open over [$macro getName]" }
    }
}
puts "check: halos and blockages checked, $intruders cells in halos"

# Utilization
# Cells count by their centre. A region's room is the area of its rows.
set column_bottom [[[lindex $macros 0] getBBox] yMin]
set column_top [[[lindex $macros end] getBBox] yMax]
set regions [list \
    main [list [$core xMin] [$core yMin] [$core xMax] $column_bottom] \
    band1 [list [$core xMin] [[[lindex $macros 1] getBBox] yMax] $column_right [[[lindex $macros 2] getBBox] yMin]] \
    band2 [list [$core xMin] [[[lindex $macros 3] getBBox] yMax] $column_right [[[lindex $macros 4] getBBox] yMin]] \
    spine [list $column_right $column_bottom [$core xMax] $column_top]]
set cell_area 0.0
foreach {name box} $regions { set used($name) 0.0; set room($name) 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set used($name) [expr {$used($name) + $area}] }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach {name region} $regions {
        lassign $region x1 y1 x2 y2
        set dx [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
        set dy [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} { set room($name) [expr {$room($name) + double($dx) * $dy / $dbu / $dbu}] }
    }
}
set free_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "check: cells %.0f um2 over %.0f um2 outside the macros: %.2f%%" $cell_area $free_area $utilization]

# The outline moves in whole rows, so the use may miss the target by the share of one row across the core.
set row_share [expr {100.0 * [$core dx] * $row_height / $dbu / $free_area}]
puts [format "check: one row across the core is %.2f%% of the area outside the macros" $row_share]
if {abs($utilization - $target_utilization) > $row_share} {
    fail [format "utilization %.2f%% lies outside %.0f%% +- %.2f" $utilization $target_utilization $row_share] utilization
}
foreach {name region} $regions {
    if {$room($name) <= 0} { fail "region $name has no rows"; continue }
    set share [expr {100.0 * $used($name) / $room($name)}]
    lassign $region x1 y1 x2 y2
    puts [format "check: region %-5s %8.0f um2 of cells in %8.0f um2 of rows: %.1f%% (box %.1f %.1f %.1f %.1f)" \
        $name $used($name) $room($name) $share [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
    if {$share > $region_limit} { fail [format "region %s is %.1f%% full, over %.0f%%" $name $share $region_limit] region_$name }
}

# Pins
# Every signal pin lies on the south edge, and the supply pins are on the top layer of the lane.
set die [$block getDieArea]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                fail "pin [$term getName] lies on [$layer getName], above $top_layer"
            }
            if {[$term getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $top_layer} { fail "supply pin [$term getName] lies on [$layer getName]" }
            } elseif {[$shape yMin] != [$die yMin]} {
                fail "pin [$term getName] is not on the south edge"
            }
        }
    }
}

# Wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
# Pin order
# The signal pins run from west to east in the order of pin_order.tcl.
set written {}
foreach {group names} $pin_groups {
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus msb lsb]} {
            set step [expr {$msb > $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend written "$bus\[$bit\]" }
        } else {
            lappend written $name
        }
    }
}
set placed {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    lappend placed [list [expr {[$box xMin] + [$box xMax]}] [$term getName]]
}
set placed [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
if {$placed ne $written} { fail "the pins do not follow the order of pin_order.tcl" }
puts "check: pins and wires checked against $top_layer and pin_order.tcl"

# Scan chains
# Each chain is traced from its scan input through the scan data pins, across the buffers and inverter
# pairs that repair added.
proc next_in_chain {net} {
    set front [list [list $net 0]]
    set seen {}
    set port {}
    while {[llength $front]} {
        lassign [lindex $front 0] current inverted
        set front [lrange $front 1 end]
        if {[lsearch -exact $seen $current] >= 0} continue
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]] && !$inverted} { set port [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} { return [list flop $inst] }
            if {![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [list [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    return $port
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set chains_found 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains_found
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set step [next_in_chain $net]
        if {$step eq ""} { fail "chain $chain breaks after $length flops"; break }
        lassign $step kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { fail "chain $chain ends at $object" }
            break
        }
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$length > $scan_flops} { fail "chain $chain loops"; break }
    }
    incr chained $length
    puts "check: chain $chain holds $length flops"
    if {$length > $chain_limit} { fail "chain $chain holds $length flops, over $chain_limit" }
    if {$last ne ""} {
        foreach pattern $scan_sync_first_stages {
            if {[string match $pattern [string map {\\ {}} [$last getName]]]} { fail "chain $chain ends on synchronizer stage [$last getName]" }
        }
    }
}
if {$chains_found != $chain_count} { fail "the lane has $chains_found chains, not $chain_count" }
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on a chain" }

# Verdict
if {[llength $failures]} {
    puts "check: [llength $failures] faults"
    exit 1
}
puts "check: floorplan and scan targets met, $open_items of them open in signoff/pending"
