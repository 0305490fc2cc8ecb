# Top scan stitch

source flow/top/floorplan_settings.tcl
source flow/top/place_settings.tcl
set open_database $::env(FLOW_RESULTS)/place_global.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/scan.tcl
source flow/top/islands.tcl
set results $::env(FLOW_RESULTS)
set block [ord::get_db_block]

# Driver of a net, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Net on the far side of a chain of buffers and inverters
proc through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Clock port behind a register's clock pin
# The trace passes buffers, clock gates and the functional input of the root mux.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            set net [[$source findITerm A0] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            set net [[$source findITerm A] getNet]
        }
    }
    error "scan_stitch: no clock port found behind [$inst getName]"
}

# Sort the flops by clock tree
set domain [dict create]
set tree [dict create core_clk {} net_clk {}]
foreach inst [scan_flops] {
    set port [clock_port $inst]
    if {![dict exists $tree $port]} { error "scan_stitch: [$inst getName] is clocked from $port" }
    dict lappend tree $port $inst
    dict set domain [$inst getName] $port
}
puts "scan_stitch: [llength [dict get $tree core_clk]] core_clk flops, [llength [dict get $tree net_clk]] net_clk flops"
foreach {port indexes} [list core_clk $scan_core_chains net_clk $scan_net_chains] {
    set count [llength [dict get $tree $port]]
    if {$count > [llength $indexes] * $scan_chain_limit} {
        error "scan_stitch: $count $port flops need [expr {($count + $scan_chain_limit - 1) / $scan_chain_limit}] chains of at most $scan_chain_limit, and the top has [llength $indexes] for them"
    }
}

# Find the synchronizers' first stages
# A first stage loads straight from a register of the other tree or from an asynchronous reset pin.
set first_stages {}
foreach inst [scan_flops] {
    set source [through_buffers [[$inst findITerm D] getNet]]
    set first 0
    foreach bterm [$source getBTerms] {
        if {[$bterm getName] in $scan_async_ports} { set first 1 }
    }
    set driver [net_driver $source]
    if {$driver ne "NULL" && [dict exists $domain [[$driver getInst] getName]]} {
        if {[dict get $domain [[$driver getInst] getName]] ne [dict get $domain [$inst getName]]} { set first 1 }
    }
    if {$first} { lappend first_stages [string map {\\ {}} [$inst getName]] }
}
# The chain ends are compared with these names as glob patterns, once the escapes of the database are gone.
set first_stage_patterns [lmap name $first_stages {string map {[ \\[ ] \\] * \\* ? \\?} $name}]
puts "scan_stitch: [llength $first_stages] synchronizer first stages kept off the chain ends"

# Port buffer of a scan port
# Scan ports carry nothing until the stitch, so the port buffers of placement passed them over. Each gets
# one here, at the pin, between the port's net and a new net that the buffer drives. It is kept from
# repair, which would otherwise take it out again.
proc add_port_buffer {port input_net} {
    global scan_port_buffer_cell
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer_cell] ${name}_port_buffer]
    set output [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    set box [[$block findBTerm $port] getBBox]
    set y [expr {max([$box yMax], [[$block getCoreArea] yMin])}]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $output
}

# Net behind a scan input port
# The chain starts on the net that the port buffer drives.
proc scan_in_net {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $term connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [[$inst findITerm X] getNet] }
    }
    set buffered [add_port_buffer $port $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    return $buffered
}

# Drive a scan output port from a net
# A port buffer is kept and takes the net at its input, or a new one is added. The tie cell that held the
# port low goes.
proc drive_scan_out {port net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set old [$term getNet]
    set driver [net_driver $old]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        $term disconnect
        $term connect [add_port_buffer $port $net]
    }
    if {$old eq "NULL"} return
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Stitch one top chain
proc stitch_top_chain {chain in_port out_port} {
    set previous [scan_in_net $in_port]
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $inst]
    }
    drive_scan_out $out_port $previous
}

# Stitch the top chains
set chain_sets [list [dict get $tree core_clk] $scan_core_chains [dict get $tree net_clk] $scan_net_chains]
foreach {flops indexes} $chain_sets {
    foreach chain [order_scan_chains $flops [llength $indexes]] index $indexes {
        set chain [move_sync_off_end $chain $first_stage_patterns]
        if {[string map {\\ {}} [[lindex $chain end] getName]] in $first_stages} {
            error "scan_stitch: chain $index still ends on the synchronizer stage [[lindex $chain end] getName]"
        }
        if {[llength $chain] > $scan_chain_limit} {
            error "scan_stitch: chain $index holds [llength $chain] flops, over $scan_chain_limit"
        }
        stitch_top_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
        puts "scan_stitch: chain $index from scan_in\[$index\] to scan_out\[$index\] through [llength $chain] flops, ends on [[lindex $chain end] getName]"
    }
}

# Pass the lane chains through
# Lane a's chain k runs from scan_in[4a+k] to scan_out[4a+k], whatever the RTL left on those pins.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes [list [$inst getName] $inst] }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]
foreach lane $lanes index [lsearch -all $lanes *] {
    for {set bit 0} {$bit < $lane_chain_count} {incr bit} {
        set chain [expr {$lane_chain_count * $index + $bit}]
        set scan_in [$lane findITerm "scan_in\[$bit\]"]
        set source [through_buffers [$scan_in getNet]]
        if {$source eq "NULL" || [llength [$source getBTerms]] == 0 || [[lindex [$source getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
            $scan_in disconnect
            $scan_in connect [scan_in_net "scan_in\[$chain\]"]
        }
        set scan_out [$lane findITerm "scan_out\[$bit\]"]
        set driver [net_driver [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]]
        if {$driver eq "NULL" || $driver ne $scan_out} {
            set net [$scan_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_lane_[$lane getName]_$bit"]
                $scan_out connect $net
            }
            drive_scan_out "scan_out\[$chain\]" $net
        }
    }
    puts "scan_stitch: [$lane getName] chains pass from scan_in\[[expr {$lane_chain_count * $index}]\] to scan_out\[[expr {$lane_chain_count * ($index + 1) - 1}]\]"
}
puts "scan_stitch: [join_islands] added cells joined their islands"

# Save
write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
puts "scan_stitch: wrote $results/scan_stitch.odb"
