# Top floorplan

source flow/top/floorplan_settings.tcl
source flow/top/pin_order.tcl
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
set results $::env(FLOW_RESULTS)

# Netlist and constraints
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source flow/common/timing_setup.tcl

# Find the lanes
# Lanes are found by master and ordered by instance name, so u_lane0 stands furthest west.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lanes [list [$inst getName] $inst]
    }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]
if {[llength $lanes] != $lane_count} {
    error "floorplan: found [llength $lanes] instances of $lane_master, the top holds $lane_count"
}
set lane_view [$db findMaster $lane_master]
set lane_width [expr {[$lane_view getWidth] / double($dbu)}]
set lane_height [expr {[$lane_view getHeight] / double($dbu)}]

# Outline
# Lane origins and the die width stay on the 0.48 um site grid, so the lanes' Metal2 pins land on tracks.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set lane_left [snap_up $edge_margin $site_width]
set lane_pitch [snap_up [expr {$lane_width + $lane_channel}] $site_width]
set die_width [snap_up [expr {2 * $lane_left + ($lane_count - 1) * $lane_pitch + $lane_width}] $site_width]
set core_left [expr {10 * $site_width}]
set core_right [expr {$die_width - 10 * $site_width}]
set core_bottom $row_height
set band_top [expr {$core_bottom + $band_rows * $row_height}]
set lane_bottom [expr {$band_top + $lane_halo_rows * $row_height}]
set die_height [snap_up [expr {$lane_bottom + $lane_height + $edge_margin}] $row_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right [expr {$die_height - $row_height}]]
puts [format "floorplan: die %.2f x %.2f um, band %.2f um high, lanes from y %.2f" $die_width $die_height $band_top $lane_bottom]

# Keep rows in the band only
# The lanes and their channels hold no cells of the top, so every row above the band goes.
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= round($band_top * $dbu)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: [llength [$block getRows]] rows in the band, $removed removed above it"

# Routing tracks
# Metal1 to Metal5 take the cells' own grid of 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the lanes
# The lanes are LOCKED, because the global placer counts a FIRM block among the cells it has to place.
foreach inst $lanes index [lsearch -all $lanes *] {
    set x [expr {$lane_left + $index * $lane_pitch}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($lane_bottom * $dbu)}]
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: lane %d %s at %.2f %.2f" $index [$inst getName] $x $lane_bottom]
}

# Readout nets
# Each net that a lane's ro_data pin drives is marked with the lane's index.
set readout_lane [dict create]
set readout_pin_x [dict create]
foreach inst $lanes index [lsearch -all $lanes *] {
    foreach iterm [$inst getITerms] {
        if {[string match "ro_data*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set readout_lane [[$iterm getNet] getName] $index
            dict set readout_pin_x [[$iterm getNet] getName] [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
        }
    }
}

# Sort the cells into regions
# The band plan names the regions from west to east and the modules in each (flow/top/band_plan.json). S1
# stands at the west pins, and S2, which drives the bf pins, with the net region at the east pins. A cell that
# reads a lane's readout is a merge cell, placed under that lane's pins further down. The net-side clock mux
# goes with S2. Glue cells of the top level follow their neighbours.
set plan [exec python3 scripts/cut_budget.py --plan flow/top/band_plan.json tcl]
set region_order {}
set region_of_member [dict create]
foreach entry [dict get $plan regions] {
    lassign $entry name members
    lappend region_order $name
    foreach member $members { dict set region_of_member $member $name }
}
set net_region [dict get $region_of_member S2]
puts "floorplan: band plan [dict get $plan name], regions [join $region_order {, }]"
proc port_on_net {net pattern} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} { return 1 }
    }
    return 0
}
proc is_flop {inst} { expr {[[$inst getMaster] isSequential]} }
set island [dict create]
set readout_target [dict create]
set glue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} continue
    set name [$inst getName]
    set module [lindex [split $name /.] 0]
    set xs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $readout_lane [$net getName]]} {
            lappend xs [dict get $readout_pin_x [$net getName]]
        }
    }
    if {[llength $xs]} {
        dict set readout_target $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    if {$module eq "u_passthru"} {
        set place [dict get $region_of_member S1]
        if {[is_flop $inst] && [port_on_net [[$inst findITerm Q] getNet] "bf_*"]} { set place $net_region }
    } elseif {[llength $xs]} {
        set place [dict get $plan merge_register]
    } elseif {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [port_on_net [[$inst findITerm A0] getNet] net_clk]} {
        set place $net_region
    } elseif {[dict exists $region_of_member $module]} {
        set place [dict get $region_of_member $module]
    } elseif {[string match u_* $module]} {
        error "floorplan: the band plan puts module $module in no region"
    } else {
        lappend glue $inst
        continue
    }
    dict set island $name $place
}

# Glue cells of the top level join the region that most of their neighbours stand in
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $glue {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $island $other_name]} { dict incr votes [dict get $island $other_name] }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set island [$inst getName] $best
        }
    }
}
foreach inst $glue {
    if {![dict exists $island [$inst getName]]} { dict set island [$inst getName] [dict get $region_of_member *] }
}

# Pass-through logic follows the S2 flop that it loads
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_passthru[/.]} $name] || [is_flop $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set load_name [[$load getInst] getName]
            if {[dict exists $island $load_name] && [dict get $island $load_name] eq $net_region} {
                dict set island $name $net_region
            }
        }
    }
}

# Net-side registers of the root modules go to the net region
# The reset logic keeps its net_clk registers beside the core ones, but they belong on the compact net tree
# at the east pins. Logic that loads only net-region cells follows them, pass after pass until none moves.
# Four fixed passes left two NAND4s of net_down_older, five cells deep behind net_flush, in the root region
# at the west end, and net_flush's path then ran across the band and back (top-r12, trial 5).
set net_root NULL
foreach inst [$block getInsts] {
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [port_on_net [[$inst findITerm A0] getNet] net_clk]} {
        set net_root [[$inst findITerm X] getNet]
    }
}
set root_region [dict get $region_of_member u_interval]
set moved 0
foreach iterm [expr {$net_root eq "NULL" ? {} : [$net_root getITerms]}] {
    set name [[$iterm getInst] getName]
    if {[dict exists $island $name] && [dict get $island $name] eq $root_region && [is_flop [$iterm getInst]]} {
        dict set island $name $net_region
        incr moved
    }
}
set passing 1
while {$passing} {
    set passing 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $island $name] || [dict get $island $name] ne $root_region || [is_flop $inst]} continue
        set loads 0
        set net_loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                incr loads
                set load_name [[$load getInst] getName]
                if {[dict exists $island $load_name] && [dict get $island $load_name] eq $net_region} { incr net_loads }
            }
        }
        if {$loads > 0 && $loads == $net_loads} {
            dict set island $name $net_region
            incr moved
            set passing 1
        }
    }
}
puts "floorplan: $moved net-side cells of the root modules moved to the net region"

# Size the regions
# Each flop is counted at the area of its scan twin, which replaces it in the next stage. The regions share
# the band's length in proportion to their areas, so all stand at the same use, and the clock tree, repair
# and hold cells that come later take the rest up to the plan's use.
set band_height [expr {$band_rows * $row_height}]
set island_area [dict create]
set island_cells [dict create]
foreach region $region_order {
    dict set island_area $region 0.0
    dict set island_cells $region 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $island $name]} continue
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> plain]} {
        set master [$db findMaster sg13g2_s$plain]
    }
    set place [dict get $island $name]
    dict incr island_cells $place
    dict set island_area $place [expr {[dict get $island_area $place] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
# Each region's share also counts the plan's reserve, for cells that later stages add there beyond the band's
# usual growth, such as the hold cells on the filterbank inputs in the west region.
set share [dict create]
foreach region $region_order {
    set reserve [expr {[dict exists $plan reserve $region] ? [dict get $plan reserve $region] : 0.0}]
    dict set share $region [expr {[dict get $island_area $region] + $reserve}]
}
set total_area [tcl::mathop::+ {*}[dict values $share]]
set band_length [expr {$core_right - $core_left}]
set middle [expr {round($die_width / 2.0 / $site_width) * $site_width}]
set spans [dict create]
set left $core_left
foreach region $region_order {
    set right [expr {$region eq [lindex $region_order end] ? $core_right :
        $left + round([dict get $share $region] / $total_area * $band_length / $site_width) * $site_width}]
    dict set spans $region [list $left $right]
    set use [expr {[dict get $island_area $region] / (($right - $left) * $band_height)}]
    puts [format "floorplan: %-8s from x %8.2f to %8.2f um, %5d cells, %9.0f um2, %.0f%% of its rows" $region $left $right \
        [dict get $island_cells $region] [dict get $island_area $region] [expr {100 * $use}]]
    if {$use > $island_utilization_limit} {
        error [format "floorplan: %s would use %.0f%% of its rows, the band of %d rows is too short" $region \
            [expr {100 * $use}] $band_rows]
    }
    set left $right
}
set order [lmap region $region_order {concat $region [dict get $spans $region]}]
puts [format "floorplan: the synthesized cells use %.1f%% of the band" \
    [expr {100 * [tcl::mathop::+ {*}[dict values $island_area]] / ($band_length * $band_height)}]]

# Fence the islands
# Every cell of the top belongs to one island, so the placer keeps the islands apart and the channels free.
set groups [dict create]
dict for {place span} $spans {
    lassign $span left right
    set region [odb::dbRegion_create $block $place]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($band_top * $dbu)}]
    $region setRegionType INCLUSIVE
    dict set groups $place [odb::dbGroup_create $region $place]
}
dict for {name place} $island {
    [dict get $groups $place] addInst [$block findInst $name]
}

# Block the bus channels
# Soft blockages keep the placer out of the band between the islands, while repair may still put repeaters there.
set channels 0
set previous_right $core_left
foreach entry $order {
    lassign $entry place left right
    if {$left > $previous_right} {
        set blockage [odb::dbBlockage_create $block [expr {round($previous_right * $dbu)}] [expr {round($core_bottom * $dbu)}] \
            [expr {round($left * $dbu)}] [expr {round($band_top * $dbu)}]]
        $blockage setSoft
        incr channels
    }
    set previous_right $right
}
puts "floorplan: $channels bus channels blocked"

# Place the clock cluster
# The five regional gates stand in one row at the middle of the south edge, each with its enable register
# beside it, and the core_clk mux stands one row below them. The gates are ordered by the x of the branch
# they drive. The regional gates are those of the clock controller on the core_clk root. Others, such as the
# header's local gates on the same root and the RX FIFO's row gates on net_clk, stay in their island.
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} { return $row }
    }
    error "floorplan: no row at y $y"
}
proc place_firm {inst x y} {
    set row [row_at $y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set cluster_y [expr {round(($core_bottom + $clock_cluster_row * $row_height) * $dbu)}]
set gates {}
set core_mux NULL
set net_mux NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master] && [port_on_net [[$inst findITerm A0] getNet] core_clk]} {
        set core_mux $inst
    } elseif {[string match sg13g2_mux2* $master] && [port_on_net [[$inst findITerm A0] getNet] net_clk]} {
        set net_mux $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $core_mux eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] ne [[$core_mux findITerm X] getNet]} continue
    if {![string match *u_clock_ctrl.u_gate_* [$inst getName]]} continue
    set target $middle
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $lane_master} {
            set target [expr {[lindex [$load getAvgXY] 1] / double($dbu)}]
        }
    }
    lappend gates [list $target $inst]
}
if {$core_mux eq "NULL" || $net_mux eq "NULL" || [llength $gates] != $lane_count + 1} {
    error "floorplan: the clock cluster needs two root muxes and [expr {$lane_count + 1}] gates"
}
set gates [lmap pair [lsort -real -index 0 $gates] {lindex $pair 1}]
set cluster {}
foreach gate $gates {
    set driver NULL
    foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [is_flop $driver]} { lappend cluster $driver }
    lappend cluster $gate
}

# Each enable register is given the width of its scan twin, which replaces it in the next stage.
proc slot_width {inst} {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> plain]} {
        set master [[ord::get_db] findMaster sg13g2_s$plain]
    }
    $master getWidth
}
set cluster_width 0
foreach inst $cluster { incr cluster_width [slot_width $inst] }
set x [expr {round($middle * $dbu) - $cluster_width / 2}]
set x [expr {$x - $x % round($site_width * $dbu)}]

# Keep the cluster inside one region
# A cell across a region's edge fails the placer's region check, so a cluster that would straddle an edge
# moves west until it ends there.
foreach {place span} $spans {
    set edge [expr {round([lindex $span 1] * $dbu)}]
    if {$x < $edge && $x + $cluster_width > $edge} {
        set x [expr {$edge - $cluster_width}]
        set x [expr {$x - $x % round($site_width * $dbu)}]
        puts [format "floorplan: clock cluster moved west to end at the edge of %s, x %.2f um" $place [expr {$edge / double($dbu)}]]
    }
}
foreach inst $cluster {
    place_firm $inst $x $cluster_y
    incr x [slot_width $inst]
}
set mux_x [expr {round($middle * $dbu) - [[$core_mux getMaster] getWidth] / 2}]
place_firm $core_mux [expr {$mux_x - $mux_x % round($site_width * $dbu)}] [expr {$cluster_y - round($row_height * $dbu)}]

# Each cluster cell joins the island that it stands in, or the region check of placement fails.
foreach inst [concat $cluster [list $core_mux]] {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    dict for {place span} $spans {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set group [$inst getGroup]
            if {$group ne "NULL" && [$group getName] ne $place} { $group removeInst $inst }
            if {[$inst getGroup] eq "NULL"} { [dict get $groups $place] addInst $inst }
        }
    }
}
puts "floorplan: clock cluster of [llength $cluster] cells at the middle of the south edge"

# Place the merge cells
# A cell that reads a lane's readout stands under the pins that it reads, in the top rows of the band, so the
# readout drops straight into it and the merged bus runs along those rows to the merge register. Successive
# bits take successive rows, which spreads the bus over the rows' tracks. The cells are fixed, because the
# placer pulled them towards the logic behind the merge register, and a lane's 160 wires then ran along the
# band under it and the merged bus back across the same cut (top-r09). Each joins the region it stands in.
set readout_rows {}
for {set row 0} {$row < $readout_row_count} {incr row} {
    lappend readout_rows [expr {round(($band_top - ($row + 1) * $row_height) * $dbu)}]
}
set row_free [lrepeat $readout_row_count -1]
set site [expr {round($site_width * $dbu)}]
set placed_readout 0
foreach pair [expr {$readout_row_count ? [lsort -real -index 1 [lmap {name x} $readout_target {list $name $x}]] : {}}] {
    lassign $pair name target
    set inst [$block findInst $name]
    set width [slot_width $inst]
    set want [expr {round($target * $dbu) - $width / 2}]
    set want [expr {$want - $want % $site}]
    set index [expr {$placed_readout % $readout_row_count}]
    set x [expr {max($want, [lindex $row_free $index])}]
    foreach {place span} $spans {
        set edge [expr {round([lindex $span 1] * $dbu)}]
        if {$x < $edge && $x + $width > $edge} { set x $edge }
    }
    place_firm $inst $x [lindex $readout_rows $index]
    lset row_free $index [expr {$x + $width}]
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group removeInst $inst }
    dict for {place span} $spans {
        if {$x / double($dbu) >= [lindex $span 0] && $x / double($dbu) < [lindex $span 1]} { [dict get $groups $place] addInst $inst }
    }
    incr placed_readout
}
puts "floorplan: $placed_readout merge cells fixed under their lanes' pins"

# Place the spare clusters
# The clusters stand in the middle rows of the band, spread evenly along each region. Each one is centred in
# the gap between two TopMetal1 straps, clear of their via stacks, so that a metal-only change can reach its
# pins. The flops hang on the root of the ungated tree, net_clk in the net island and core_clk elsewhere, so
# the trunk's tap of the island clocks them and no regional gate stands in their way.
source flow/common/spares.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
set core_root [[$core_mux findITerm X] getNet]
set net_root [[$net_mux findITerm X] getNet]
set strap_step [expr {$strap_pitch / 2.0}]
set gap_first [expr {$core_left + $strap_offset + $strap_step / 2.0}]
set spare_y [expr {$core_bottom + $spare_row * $row_height}]
set spare_clusters 0
dict for {place span} $spans {
    lassign $span left right
    set count [expr {max(1, round(($right - $left) / $spare_pitch))}]
    set clock [expr {$place eq $net_region ? $net_root : $core_root}]
    for {set index 0} {$index < $count} {incr index} {
        set want [expr {$left + ($index + 0.5) * ($right - $left) / $count}]
        set gap [expr {round(($want - $gap_first) / $strap_step)}]
        while {$gap_first + $gap * $strap_step - $spare_width / 2.0 < $left} { incr gap }
        while {$gap_first + $gap * $strap_step + $spare_width / 2.0 > $right} { incr gap -1 }
        set x [expr {$gap_first + $gap * $strap_step - $spare_width / 2.0}]
        set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
        set insts [create_spare_cluster ${place}_$index $x $spare_y $spare_width $clock $scan_enable]
        foreach inst $insts { [dict get $groups $place] addInst $inst }
        puts [format "floorplan: spare cluster %s_%d of %d cells at %.2f %.2f um on %s" $place $index [llength $insts] \
            $x $spare_y [$clock getName]]
        incr spare_clusters
    }
}
puts "floorplan: $spare_clusters spare clusters fixed"

# Place the pins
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
set west [expand_pins $west_pins]
set east [expand_pins $east_pins]
set south_root [expand_pins $south_root_pins]

# West and east edges
# Both edges start at the same height, so fb and bf bits line up across the die.
set edge_first $edge_pin_first
foreach {edge names x} [list west $west 0.5 east $east [expr {$die_width - 0.5}]] {
    foreach name $names index [lsearch -all $names *] {
        set y [expr {$edge_first + $index * $edge_pin_pitch}]
        set layer [lindex $edge_pin_layers [expr {$index % [llength $edge_pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $edge_pin_size
    }
    puts [format "floorplan: %d pins on the %s edge from y %.2f to %.2f um" [llength $names] $edge $edge_first \
        [expr {$edge_first + ([llength $names] - 1) * $edge_pin_pitch}]]
}

# South edge: lane chains under each lane's scan pins
set south {}
foreach inst $lanes index [lsearch -all $lanes *] {
    foreach iterm [$inst getITerms] {
        if {[regexp {^scan_(in|out)\[(\d)\]$} [[$iterm getMTerm] getName] -> side bit]} {
            set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
            lappend south [list "scan_$side\[[expr {$lane_chain_count * $index + $bit}]\]" $x]
        }
    }
}

# South edge: root group around core_clk, net_clk chain at the east end
set anchor [lsearch -exact $south_root $south_anchor]
foreach name $south_root index [lsearch -all $south_root *] {
    lappend south [list $name [expr {$middle + ($index - $anchor) * $south_pin_pitch}]]
}
set net_chain_right [expr {round(($core_right - $net_chain_offset) / $site_width) * $site_width}]
foreach name [lreverse $net_chain_pins] index [lsearch -all $net_chain_pins *] {
    lappend south [list $name [expr {$net_chain_right - $index * $south_pin_pitch}]]
}
set south [lsort -real -index 1 $south]
set previous_x -1e9
foreach entry $south index [lsearch -all $south *] {
    lassign $entry name x
    if {$x - $previous_x < $south_pin_pitch - 1e-6} {
        error [format "floorplan: south pin %s at %.2f um is closer than %.2f um to its neighbour" $name $x $south_pin_pitch]
    }
    set previous_x $x
    set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x 0.5] -pin_size $south_pin_size
}
puts "floorplan: [llength $south] pins on the south edge"

# Check that every port has a place
set placed [lsort [concat $west $east [lmap entry $south {lindex $entry 0}]]]
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {$placed ne $ports} {
    error "floorplan: pin_order.tcl and the netlist's ports differ"
}

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Save
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: wrote $results/floorplan.odb"
