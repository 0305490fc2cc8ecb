# Top clock trunk and trees

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
source flow/top/cts_settings.tcl
set open_database $::env(FLOW_RESULTS)/place_detail.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/timing_setup.tcl
source $::env(FLOW_HOOKS)
source flow/top/islands.tcl
source flow/top/clock_report.tcl
source flow/top/timing_report.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Find the clock cells
# The root muxes are known by the clock port on their functional input. The regional gates hang on the
# core_clk root, and the lane gates are known by the lane that their output drives. Other gates, the local
# gates of the register banks and the FIFO rows, belong to the leaf trees.
proc driven_net {inst pin} { [$inst findITerm $pin] getNet }
set core_mux NULL
set net_mux NULL
set lane_gates {}
set offload_gate NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
        foreach bterm [[driven_net $inst A0] getBTerms] {
            if {[$bterm getName] eq "core_clk"} { set core_mux $inst }
            if {[$bterm getName] eq "net_clk"} { set net_mux $inst }
        }
    }
}
if {$core_mux eq "NULL" || $net_mux eq "NULL"} { error "cts: the clock structure needs two root muxes" }
set core_root [[$core_mux findITerm X] getNet]
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $core_root} {
        lappend gated_nets [[driven_net $inst GCLK] getName]
    } else {
        set lane NULL
        foreach iterm [[driven_net $inst GCLK] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $lane_master} { set lane [$iterm getInst] }
        }
        if {$lane ne "NULL"} {
            lappend lane_gates [list [$lane getName] $inst]
        } elseif {[string match *u_clock_ctrl.u_gate_offload* [$inst getName]]} {
            set offload_gate $inst
        } else {
            lappend gated_nets [[driven_net $inst GCLK] getName]
        }
    }
}
if {$offload_gate eq "NULL" || [llength $lane_gates] != $lane_count} {
    error "cts: the core_clk root needs $lane_count lane gates and an offload gate"
}
set lane_gates [lsort -index 0 $lane_gates]
puts "cts: core mux [$core_mux getName], net mux [$net_mux getName], offload gate [$offload_gate getName]"

# Place of an instance in microns
proc inst_xy {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock pins of the registers on a net, sorted by island
# Clock gates count as sequential cells, but they stay on the trunk.
proc sinks_by_island {net} {
    set sinks [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
        set group [$inst getGroup]
        dict lappend sinks [expr {$group eq "NULL" ? "channel" : [$group getName]}] $iterm
    }
    return $sinks
}

# Input pin of an instance returned by insert_buffer
proc buffer_input {inst} {
    get_pins -of_objects $inst -filter "direction == input"
}

# Build one branch of the trunk
# The branch leaves its source on the trunk row, runs east or west along it and climbs to its target. A tap
# buffer at the target drives the loads, and repeaters stand evenly along the way, no further apart than the
# trunk spacing. Returns the tap, the net it drives and the first cell of the branch.
proc build_branch {name loads start target} {
    global trunk_row trunk_spacing row_height trunk_cell tap_cell
    lassign $start start_x start_y
    lassign $target target_x target_y
    set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDefUnits])}]
    set trunk_y [expr {$core_bottom + ($trunk_row + 0.5) * $row_height}]
    set legs [list [list $start_x $start_y] [list $start_x $trunk_y] [list $target_x $trunk_y] [list $target_x $target_y]]
    set length [expr {abs($start_y - $trunk_y) + abs($target_x - $start_x) + abs($target_y - $trunk_y)}]
    set count [expr {max(1, int(ceil($length / $trunk_spacing - 1e-6)))}]

    set tap [insert_buffer -load_pins $loads -buffer_cell $tap_cell -location [list $target_x $target_y] \
        -buffer_name ${name}_tap -net_name ${name}_tap]
    set tap_net [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
    set first $tap
    for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
        set distance [expr {$length * $index / double($count)}]
        set point [point_on_legs $legs $distance]
        set first [insert_buffer -load_pins [buffer_input $first] -buffer_cell $trunk_cell -location $point \
            -buffer_name ${name}_trunk -net_name ${name}_trunk]
    }
    puts [format "cts: branch %-14s %7.0f um, %d cells, tap at %.0f %.0f um, %d loads" $name $length $count \
        $target_x $target_y [llength $loads]]
    list $tap $tap_net $first
}

# Point at a distance along a chain of straight legs
proc point_on_legs {legs distance} {
    for {set i 1} {$i < [llength $legs]} {incr i} {
        lassign [lindex $legs [expr {$i - 1}]] x0 y0
        lassign [lindex $legs $i] x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg || $i == [llength $legs] - 1} {
            set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

# Tap place of a group of sinks
# The tap stands at the centre of its sinks, kept inside their island's fence.
proc tap_place {iterms island} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set region [$block findRegion $island]
    if {$region ne "NULL"} {
        set box [lindex [$region getBoundaries] 0]
        set x [expr {min(max($x, [$box xMin] / double($dbu) + 5.0), [$box xMax] / double($dbu) - 5.0)}]
    }
    list $x $y
}

# Clock port buffers
# Each clock pin gets a buffer right at the pin, so that no port drives a long wire or a mux directly.
# net_clk enters on the east edge and reaches its mux in the east island over this buffer.
set clock_port_buffers {}
foreach port {core_clk net_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, [[$block getCoreArea] xMin] / double($dbu) + 2.0), \
        [[$block getCoreArea] xMax] / double($dbu) - 2.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, [[$block getCoreArea] yMin] / double($dbu) + 2.0), \
        $band_rows * $row_height)}]
    set buffer [insert_buffer -net $port -buffer_cell $clock_port_cell -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    lappend clock_port_buffers [$block findInst [get_full_name $buffer]]
}

# Split a clock net above the fanout limit
# The loads are cut by place into clusters of at most the limit, each behind a buffer of its own.
proc split_fanout {net_name limit cell} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]
    if {[llength $loads] <= $limit} { return 0 }
    set loads [lsort -integer -index 0 $loads]
    set clusters [expr {int(ceil([llength $loads] / double($limit)))}]
    set dbu [[ord::get_db_block] getDefUnits]
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        set first [expr {$cluster * [llength $loads] / $clusters}]
        set last [expr {($cluster + 1) * [llength $loads] / $clusters - 1}]
        set members [lrange $loads $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / double([llength $members]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double([llength $members]) / $dbu}]
        insert_buffer -load_pins [lmap entry $members {lindex $entry 2}] -buffer_cell $cell -location [list $x $y] \
            -buffer_name ${net_name}_split -net_name ${net_name}_split
    }
    return $clusters
}

# Local gates of a clock on a driver of their own
# Returns the group's name, tap, first cell and the registers behind the gates, and the tap's net, or
# nothing if the net drives no local gate. Each gate's bank is kept for the balance.
set row_banks [dict create]
proc row_branch {name net start} {
    global cts_cluster_size tap_cell
    set row_gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} continue
        if {[string match *u_clock_ctrl.u_gate_* [[$iterm getInst] getName]]} continue
        lappend row_gates $iterm
    }
    if {![llength $row_gates]} { return {} }
    set loads [lmap iterm $row_gates { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set island [[[lindex $row_gates 0] getInst] getGroup]
    set island [expr {$island eq "NULL" ? "channel" : [$island getName]}]
    lassign [build_branch $name $loads $start [tap_place $row_gates $island]] tap tap_net first
    set split [split_fanout $tap_net $cts_cluster_size $tap_cell]
    set row_sinks {}
    foreach iterm $row_gates {
        set bank {}
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { lappend bank $load }
        }
        dict set ::row_banks $name [[$iterm getInst] getName] \
            [lmap load $bank { string cat [[$load getInst] getName]/[[$load getMTerm] getName] }]
        lappend row_sinks {*}$bank
    }
    puts "cts: $name, [llength $row_gates] row gates on a driver of their own, split into $split clusters"
    list $name $tap $first $row_sinks $tap_net
}

# Root buffer
# One strong buffer beside the core mux drives the five gates and the first cell of each ungated branch.
lassign [inst_xy $core_mux] mux_x mux_y
set root_buffer [insert_buffer -net [$core_root getName] -buffer_cell $trunk_root_cell \
    -location [list $mux_x [expr {$mux_y - $row_height}]] -buffer_name clock_core_root -net_name clock_core_trunk]
set trunk_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]]]
set root_xy [inst_xy [$block findInst [get_full_name $root_buffer]]]

# Ungated branches
# One branch for each island that holds sinks of the ungated trunk.
set taps {}
set tap_nets {}
dict for {island iterms} [sinks_by_island $trunk_net] {
    set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lassign [build_branch core_$island $loads $root_xy [tap_place $iterms $island]] tap tap_net first
    lappend taps [list core_$island $tap $first $iterms]
    lappend tap_nets $tap_net
}

# Local gate branch of the core clock
# The header's gates hang on the ungated trunk through a driver of their own, like the FIFO rows below.
set rows [row_branch core_rows $trunk_net $root_xy]
if {[llength $rows]} {
    lappend taps [lrange $rows 0 3]
    lappend tap_nets [lindex $rows 4]
}

# Keep the root buffer within the fanout limit
# With four islands the root buffer drives five gates and four ungated branches, one more than the limit,
# so its loads are split by place behind buffers of their own, which adds the same stage to every branch.
set root_clusters [split_fanout [$trunk_net getName] $cts_cluster_size $trunk_root_cell]
puts "cts: the root trunk's loads split into $root_clusters clusters"

# Offload branches
set offload_xy [inst_xy $offload_gate]
dict for {island iterms} [sinks_by_island [driven_net $offload_gate GCLK]] {
    set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lassign [build_branch offload_$island $loads $offload_xy [tap_place $iterms $island]] tap tap_net first
    lappend taps [list offload_$island $tap $first $iterms]
    lappend tap_nets $tap_net
}

# Net branches
# net_clk gets a root buffer beside its mux as well. Its registers hang on a tap and the RX FIFO's row
# gates on a driver of their own, so that the gated rows and the free registers can be balanced.
set net_root [[$net_mux findITerm X] getNet]
lassign [inst_xy $net_mux] mux_x mux_y
set net_buffer [insert_buffer -net [$net_root getName] -buffer_cell $trunk_root_cell \
    -location [list $mux_x [expr {$mux_y + $row_height}]] -buffer_name clock_net_root -net_name clock_net_trunk]
set net_trunk [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $net_buffer -filter "direction == output"]]]]
set net_xy [inst_xy [$block findInst [get_full_name $net_buffer]]]
dict for {island iterms} [sinks_by_island $net_trunk] {
    set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lassign [build_branch net_$island $loads $net_xy [tap_place $iterms $island]] tap tap_net first
    lappend taps [list net_$island $tap $first $iterms]
    lappend tap_nets $tap_net
}
set rows [row_branch net_rows $net_trunk $net_xy]
if {[llength $rows]} {
    lappend taps [lrange $rows 0 3]
    lappend tap_nets [lindex $rows 4]
}

# TX FIFO row branch
# The TX FIFO's row gates hang on the offload gate through a driver of their own, as the RX FIFO's rows do on
# net_clk, so that the balance below brings their rows to the other core_clk groups.
set rows [row_branch offload_rows [driven_net $offload_gate GCLK] $offload_xy]
if {[llength $rows]} {
    lappend taps [lrange $rows 0 3]
    lappend tap_nets [lindex $rows 4]
}

# Lane branches
# Each runs from its gate to a buffer right under the lane's clk pin, so the wire into the lane is short.
set band_top [expr {[[$block getCoreArea] yMin] / double($dbu) + $band_rows * $row_height}]
set lane_branches {}
foreach pair $lane_gates {
    lassign $pair lane_name gate
    set pin [get_pins $lane_name/clk]
    lassign [[[$block findInst $lane_name] findITerm clk] getAvgXY] found pin_x pin_y
    set target [list [expr {$pin_x / double($dbu)}] [expr {$band_top - ($lane_tap_rows + 0.5) * $row_height}]]
    lassign [build_branch $lane_name $pin [inst_xy $gate] $target] tap tap_net first
    lappend lane_branches [list $lane_name $tap $first]
}

# Legalize and hold the trunk
# Trunk cells inside an island join it, those in the channels stay free. Once legal they are fixed and
# kept from later repair.
proc trunk_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clock_(core|net)_root|(core|offload|net|u_lane\d)_\S*(tap|trunk|pad))} [$inst getName]]} continue
        set inst
    }
}
puts "cts: [join_islands_in_place] trunk cells joined their islands"
detailed_placement
foreach inst [trunk_cells] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm X] getNet]
    if {[$net getName] ni $tap_nets} { set_dont_touch [get_nets [$net getName]] }
}
puts "cts: [llength [trunk_cells]] trunk cells fixed"

# Build the leaf trees
# Only the tap nets and the nets behind the row gates are listed, so the trunk is not buffered again and
# every gated row still gets a tree.
set net_pins {}
foreach entry $taps {
    if {[string match net_* [lindex $entry 0]] && [lindex $entry 0] ne "net_rows"} {
        foreach iterm [lindex $entry 3] { lappend net_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -sink_clustering_size $cts_cluster_size -apply_ndr $cts_apply_ndr \
    {*}[tool_cts_options $cts_max_skew]
set_propagated_clock [all_clocks]

# Split the tree roots above the fanout limit
# The tree builder may hang more leaf buffers on a tap than the kit allows.
foreach net_name [concat $tap_nets $gated_nets] {
    set added [split_fanout $net_name $cts_cluster_size $tap_cell]
    if {$added} { puts "cts: $net_name split into $added clusters" }
}
puts "cts: [join_islands_in_place] tree cells joined their islands"
detailed_placement
estimate_parasitics -placement

# Latency of each group at the slow corner
# A lane counts from its clk pin plus the middle of its view's clock tree latency.
set lane_inner [lane_view_latency $::env(LANE_LIB_SLOW) 0.1]
set lane_middle [expr {([lindex $lane_inner 0] + [lindex $lane_inner 1]) / 2.0}]
set group_pins [dict create]
foreach entry $taps {
    lassign $entry name tap first iterms
    dict set group_pins $name [lmap iterm $iterms { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
proc latency_of {name} {
    global group_pins lane_middle row_banks
    if {[dict exists $row_banks $name]} {
        return [tcl::mathfunc::max {*}[lmap pins [dict values [dict get $row_banks $name]] { group_latency slow $pins }]]
    }
    if {[dict exists $group_pins $name]} { return [group_latency slow [dict get $group_pins $name]] }
    expr {[pin_latency slow [get_pins $name/clk]] + $lane_middle}
}

# Balance the groups
# Each group that comes early gets delay cells ahead of its branch, coarse ones while the gap is larger than
# one of them, until it is within the tolerance of the latest group. A tap is padded at its own place and a
# lane branch beside its gate.
set heads [dict create]
foreach entry $taps {
    lassign $entry name tap
    dict set heads $name [list $tap [inst_xy [$block findInst [get_full_name $tap]]]]
}
foreach entry $lane_branches {
    lassign $entry name tap first
    dict set heads $name [list $first [inst_xy [lindex [lsearch -inline -index 0 $lane_gates $name] 1]]]
}
set latencies [dict create]
foreach name [dict keys $heads] { dict set latencies $name [latency_of $name] }
set targets [dict create core 0.0 net 0.0]
dict for {name latency} $latencies {
    set tree [expr {[string match net_* $name] ? "net" : "core"}]
    dict set targets $tree [expr {max([dict get $targets $tree], $latency)}]
}
puts [format "cts: latest group %.3f ns on the core tree, %.3f ns on the net tree, at the slow corner" \
    [dict get $targets core] [dict get $targets net]]
set coarse_delay 0.5
set pads 0
foreach inst [trunk_cells] {
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}
dict for {name latency} $latencies {
    lassign [dict get $heads $name] head place
    set target [dict get $targets [expr {[string match net_* $name] ? "net" : "core"}]]
    set count 0
    while {$count < $pad_limit && $target - $latency > $balance_tolerance} {
        set coarse [expr {$target - $latency > 0.9 * $coarse_delay}]
        set head [insert_buffer -load_pins [buffer_input $head] -buffer_cell [expr {$coarse ? $pad_coarse_cell : $pad_fine_cell}] \
            -location $place -buffer_name ${name}_pad -net_name ${name}_pad]
        incr count
        estimate_parasitics -placement
        set before $latency
        set latency [latency_of $name]
        if {$coarse} { set coarse_delay [expr {$latency - $before}] }
    }
    incr pads $count
    puts [format "cts: %-16s latency %.3f ns, %2d pad cells, then %.3f ns" $name [dict get $latencies $name] $count $latency]
}
puts "cts: $pads pad cells in all"

# Balance the local gates
# A group of gates is padded until its latest bank meets the target. Each earlier bank then gets pads of its
# own ahead of its gate's clock pin, since banks of a few to a few hundred flops get trees of unequal depth.
set gate_pads 0
dict for {group banks} $row_banks {
    set target [dict get $targets [expr {[string match net_* $group] ? "net" : "core"}]]
    dict for {gate pins} $banks {
        set latency [group_latency slow $pins]
        set count 0
        while {$count < $pad_limit && $target - $latency > $balance_tolerance} {
            insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $pad_fine_cell \
                -location [inst_xy [$block findInst $gate]] -buffer_name ${group}_pad -net_name ${group}_pad
            incr count
            estimate_parasitics -placement
            set latency [group_latency slow $pins]
        }
        incr gate_pads $count
        puts [format "cts: gate %-48s %4d registers, %2d pad cells, then %.3f ns" $gate [llength $pins] $count $latency]
    }
}
puts "cts: $gate_pads pad cells ahead of the local gates"
puts "cts: [join_islands_in_place] pad cells joined their islands"
detailed_placement
foreach inst [trunk_cells] { $inst setPlacementStatus FIRM }

# Pad the synchronizer inputs
# In shift the crossings become paths of one clock, with 5% derates on each tree that the balance cannot
# cover. Each synchronizer's first stage therefore takes its data through a delay cell, which its bound of
# 5 ns in the functional mode does not notice.
proc register_tree {inst} {
    expr {[string match *net_mux* [clock_root [$inst findITerm CLK]]] ? "net" : "core"}
}
set padded 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} continue
    set driver NULL
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential] || [$driver findITerm CLK] eq "NULL"} continue
    if {[register_tree $driver] eq [register_tree $inst]} continue
    set pad [insert_buffer -load_pins [get_pins [$inst getName]/D] -buffer_cell $sync_hold_cell \
        -location [inst_xy $inst] -buffer_name sync_hold -net_name sync_hold]
    set_dont_touch $pad
    incr padded
}
puts "cts: $padded synchronizer inputs padded"
puts "cts: [join_islands_in_place] synchronizer pads joined their islands"
detailed_placement

# Keep the clock network from repair
# Every cell and net from the root muxes down to the registers and lane pins is kept as built, because
# repair would otherwise buffer the trunk for fanout and undo the balance.
proc clock_network {roots} {
    set cells {}
    set nets {}
    set front $roots
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                lappend nets [$iterm getNet]
                foreach load [[$iterm getNet] getITerms] {
                    set master [[$load getInst] getMaster]
                    set passes [expr {![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]}]
                    if {[$load isInputSignal] && ![$master isBlock] && $passes} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    list [lsort -unique $cells] [lsort -unique $nets]
}
lassign [clock_network [concat $clock_port_buffers [list $core_mux $net_mux]]] clock_cells clock_nets
foreach inst $clock_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net $clock_nets { set_dont_touch [get_nets [$net getName]] }
puts "cts: [llength $clock_cells] cells and [llength $clock_nets] nets of the clock network kept from repair"

# Buffer the lane outputs that the typical view holds tighter
# Each such pin drives one buffer right under it, so that its own load stays far below the typical limit.
# Repair keeps the buffer, which it would otherwise take out again.
set tight [lane_tight_outputs $::env(LANE_LIB_TYP) $::env(LANE_LIB_SLOW)]
set buffered 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} continue
    foreach {pin limit} $tight {
        set iterm [$lane findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $lane || ![$load isInputSignal]} continue
            get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
        }]
        if {![llength $loads]} continue
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -load_pins $loads -buffer_cell $lane_output_buffer_cell \
            -location [list [expr {$x / double($dbu)}] [expr {$band_top - 1.5 * $row_height}]] \
            -buffer_name lane_output_buffer -net_name lane_output]
        set_dont_touch $buffer
        incr buffered
    }
}
puts "cts: $buffered lane outputs buffered under their pins"
puts "cts: [join_islands_in_place] output buffers joined their islands"
detailed_placement

# Read the constraints again
# The port budgets count from the mean clock arrival, which is known once the tree stands.
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary cts_before_repair $reports

# Repair slew and load
repair_design -max_wire_length $max_wire_length

# Balance the trees for scan shift
# In shift both trees carry scan_clk, and the paths between them keep their hold checks, the crossings and
# the net-side scan ports among them. scan_clk therefore reaches the earlier tree's mux through delay cells
# beside it, until both trees are equally late at the fast corner, where hold is tightest. The functional
# trees stay as they are. In func scan_clk is a plain input, so the balance follows the repair that buffers
# its wires, and those wires are then kept from later repair. Measured before that repair, the balance was
# off by 0.6 ns at the slow corner on the routed top (top-r08).
proc shift_gap {corner} {
    global taps group_pins core_mux net_mux net_pins
    set scan_arrival [pin_latency $corner [get_ports scan_clk]]
    set core_latencies [lmap entry $taps {
        if {[string match net_* [lindex $entry 0]]} continue
        group_latency $corner [dict get $group_pins [lindex $entry 0]]
    }]
    set core_shift [expr {[tcl::mathop::+ {*}$core_latencies] / double([llength $core_latencies]) \
        - [pin_latency $corner [get_pins [$core_mux getName]/A0]] \
        + [pin_latency $corner [get_pins [$core_mux getName]/A1]] - $scan_arrival}]
    set net_shift [expr {[group_latency $corner $net_pins] - [pin_latency $corner [get_pins [$net_mux getName]/A0]] \
        + [pin_latency $corner [get_pins [$net_mux getName]/A1]] - $scan_arrival}]
    expr {$core_shift - $net_shift}
}
estimate_parasitics -placement
set gap [shift_gap fast]
puts [format "cts: in shift the core tree is %.3f ns later than the net tree at the fast corner, %.3f ns at the slow one" \
    $gap [shift_gap slow]]
set early_mux [expr {$gap > 0 ? $net_mux : $core_mux}]
set sign [expr {$gap > 0 ? 1.0 : -1.0}]
set head [get_pins [$early_mux getName]/A1]
set place [inst_xy $early_mux]
set count 0
set coarse_delay 0.25
set scan_clk_pads {}
# The mux is kept from repair by now, and is freed for the new connections alone
unset_dont_touch [get_cells [$early_mux getName]]
while {$count < $pad_limit && $sign * $gap > $balance_tolerance / 2.0} {
    set coarse [expr {$sign * $gap > 0.9 * $coarse_delay}]
    set pad [insert_buffer -load_pins $head -buffer_cell [expr {$coarse ? $pad_coarse_cell : $pad_fine_cell}] \
        -location $place -buffer_name scan_clk_pad -net_name scan_clk_pad]
    set head [buffer_input $pad]
    lappend scan_clk_pads $pad
    incr count
    estimate_parasitics -placement
    set before $gap
    set gap [shift_gap fast]
    if {$coarse} { set coarse_delay [expr {$sign * ($before - $gap)}] }
}
set_dont_touch [get_cells [$early_mux getName]]
foreach pad $scan_clk_pads {
    set_dont_touch $pad
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]
}
puts [format "cts: %d delay cells ahead of %s, the core tree now %.3f ns later at the fast corner, %.3f ns at the slow one" \
    $count [$early_mux getName] $gap [shift_gap slow]]
puts "cts: [join_islands_in_place] delay cells joined their islands"
detailed_placement

# Keep the scan clock's wires from repair
proc scan_clk_path {} {
    set cells {}
    set nets {}
    set front [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd3_1}} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
            }
        }
    }
    list $cells $nets
}
lassign [scan_clk_path] scan_cells scan_nets
foreach inst $scan_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net $scan_nets { set_dont_touch [get_nets [$net getName]] }
puts "cts: [llength $scan_cells] cells and [llength $scan_nets] nets of scan_clk kept from repair"

# Repair setup and hold
# Both corners are loaded, so hold is repaired at the fast and the slow corner together, which covers the
# lane inputs at the fast corner.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
puts "cts: [join_islands_in_place] repair cells joined their islands"

# Pull the port buffers back to their pins
# The setup repair may place cells anew, and with the spare cells in it moved tx_axis_tready's buffer 180 um
# from its pin, which the hand-off check found as 26 to 69 ps of hold between the views and flat timing.
puts "cts: [pull_port_buffers] port buffers pulled to their pins"
detailed_placement
check_placement -verbose

# Save
global_connect
write_db $results/cts.odb
write_def $results/cts.def
puts "cts: wrote $results/cts.odb"

# Report
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
set misses [clock_report cts $lane_master [dict create slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)] \
    $reports/cts_clocks.rpt]
foreach miss $misses { puts "cts: WARNING clock target missed: $miss" }
timing_summary cts $reports
cell_summary cts {}
island_summary cts {}
