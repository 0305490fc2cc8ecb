# Interval bound patch of release 1.4's top

set base $::env(ECO_BASE_TOP)
set results $::env(FLOW_RESULTS)
set work $results/eco
file mkdir $work
read_db $base/final.odb
set block [ord::get_db_block]

# Edit helpers
# Each edit names the instance and pin as the spare list and the netlist give them. Spare cells and their tie
# nets are do-not-touch, which the database enforces, so a used spare and the tie net that it leaves are
# freed for the one edit and held again after it.
set touched_nets {}
set used_spares {}
set edits {connect 0 disconnect 0 retie 0}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

proc note_net {net} {
    if {[$net getName] ni $::touched_nets} { lappend ::touched_nets [$net getName] }
}

proc tie_net_name {name} {
    return [regexp {^spare_[a-z]+_\d+_tie(lo|hi)_\d+_net$} $name]
}

# Move one pin onto a net
# The pin leaves its old net, a tie net for a spare input or a base net for a load of the cut, and joins the
# given one. A spare's pin must still be on its cluster's tie.
proc move_pin {inst_name pin net_name {kind connect}} {
    set net [find_net $net_name]
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    set spare [string match spare_* $inst_name]
    if {$spare} {
        if {$old eq "NULL" || ![tie_net_name [$old getName]]} {
            error "patch: $inst_name/$pin is not on a tie net"
        }
        if {$inst_name ni $::used_spares} { lappend ::used_spares $inst_name }
        $inst setDoNotTouch 0
        $old setDoNotTouch 0
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        note_net $old
    }
    $iterm connect $net
    $net setDoNotTouch $held
    note_net $net
    if {$kind eq "retie"} {
        dict incr ::edits retie
    } else {
        if {$old ne "NULL"} { dict incr ::edits disconnect }
        dict incr ::edits connect
    }
    if {$spare} {
        $inst setDoNotTouch 1
        $old setDoNotTouch 1
    }
}

# Take a spare's output onto a new net
proc drive {inst_name pin net_name} {
    if {[[ord::get_db_block] findNet $net_name] ne "NULL"} { error "patch: net $net_name exists already" }
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    note_net $net
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { error "patch: $inst_name/$pin drives [[$iterm getNet] getName] already" }
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    dict incr ::edits connect
    if {$inst_name ni $::used_spares} { lappend ::used_spares $inst_name }
}

# Tie a spare's input high
# The pin leaves its cluster's tie-low net for the cluster's tie-high net.
proc retie_high {inst_name pin} {
    regexp {^(spare_[a-z]+_\d+)_} $inst_name -> cluster
    move_pin $inst_name $pin ${cluster}_tiehi_0_net retie
}

# Leave a spare's input tied low
proc keep_low {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL" || ![regexp {_tielo_\d+_net$} [$net getName]]} { error "patch: $inst_name/$pin is not tied low" }
}

# Check the cut
# The cut's net must still drive the loads that the netlist search found, and nothing else.
proc check_cut {net_name args} {
    set net [find_net $net_name]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[lsort $found] ne [lsort $args]} { error "patch: $net_name loads $found, not the cut's $args" }
    puts "patch: cut at $net_name, loads $args"
}

# Apply the edits
source $::env(ECO_EDITS)

# Report the patch
set tie_nets [lsearch -all -inline -regexp $touched_nets {_tie(lo|hi)_\d+_net$}]
puts "patch: [llength $used_spares] spare cells used, [llength $touched_nets] nets touched, [llength $tie_nets] of them tie nets"
puts "patch: [dict get $edits connect] connections, [dict get $edits disconnect] disconnections, [dict get $edits retie] re-ties"
set handle [open $work/touched_nets.txt w]
puts $handle [join [lsort $touched_nets] \n]
close $handle
set handle [open $work/used_spares.txt w]
puts $handle "# Spare cells that the interval bound patch uses"
puts $handle [join [lsort $used_spares] \n]
close $handle

# Save
source flow/top/route_settings.tcl
write_db $results/eco_patch.odb
write_verilog -remove_cells $fill_cells $results/eco_patch.v
puts "patch: wrote $results/eco_patch.odb and eco_patch.v"
