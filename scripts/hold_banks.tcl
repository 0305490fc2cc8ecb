# Hold delay cells between gated and free banks
#
# Takes the delay cells that scripts/hold_cells.tcl counts (sg13g2_dlygate cells and the repair's hold cells, the
# clock trees' pads aside) in the database that HOLD_CELLS_DB names, and sorts each by the registers that feed it
# and those that it feeds through combinational cells. A register is gated when its clock pin, followed back through
# buffers and inverters, reaches a clock gate whose name does not match HOLD_REGIONAL_GATES, and free otherwise; a
# macro or a lane is free. Each cell is counted as from->to, each side gated, free, both or port (no register), and
# gated->gated is split by whether one gate or several clock its registers.

read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]
set regional_pattern $::env(HOLD_REGIONAL_GATES)

proc clock_source {inst} {
    # Follow the clock pin back through buffers and inverters to a clock gate or the root
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match CLK* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        for {set i 0} {$i < 40 && $net ne "NULL"} {incr i} {
            set driver ""
            foreach t [$net getITerms] { if {[$t isOutputSignal]} { set driver [$t getInst] } }
            if {$driver eq ""} { return root }
            set m [[$driver getMaster] getName]
            if {[string match sg13g2_slgcp* $m] || [string match sg13g2_lgcp* $m]} { return [$driver getName] }
            set in ""
            foreach t [$driver getITerms] { if {[$t isInputSignal] && [$t getNet] ne "NULL" && !([[$t getNet] getSigType] in {POWER GROUND})} { set in [$t getNet]; break } }
            set net $in
        }
        return root
    }
    return none
}

proc is_local {src} {
    if {$src in {root none}} { return 0 }
    return [expr {![string match $::regional_pattern $src]}]
}

proc regs {inst dir} {
    set found {}
    set front [list $inst]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {$dir eq "out"} {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach t [[$iterm getNet] getITerms] {
                        if {![$t isInputSignal]} continue
                        set o [$t getInst]
                        if {[dict exists $seen $o]} continue
                        dict set seen $o 1
                        if {[[$o getMaster] isSequential] || [[$o getMaster] isBlock]} { lappend found $o } else { lappend next $o }
                    }
                } else {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach t [[$iterm getNet] getITerms] {
                        if {![$t isOutputSignal]} continue
                        set o [$t getInst]
                        if {[dict exists $seen $o]} continue
                        dict set seen $o 1
                        if {[[$o getMaster] isSequential] || [[$o getMaster] isBlock]} { lappend found $o } else { lappend next $o }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match sg13g2_dlygate* $master] || [regexp {^hold[0-9]+$} [$inst getName]])} continue
    if {[string match *_pad* [$inst getName]]} continue
    incr total
    set src_local 0; set src_free 0; set gates [dict create]
    foreach r [regs $inst in] { if {[[$r getMaster] isBlock]} { incr src_free; continue }; set g [clock_source $r]; if {[is_local $g]} { incr src_local; dict set gates $g 1 } else { incr src_free } }
    set dst_local 0; set dst_free 0
    foreach r [regs $inst out] { if {[[$r getMaster] isBlock]} { incr dst_free; continue }; set g [clock_source $r]; if {[is_local $g]} { incr dst_local; dict set gates $g 1 } else { incr dst_free } }
    set from [expr {$src_local && !$src_free ? "gated" : (!$src_local && $src_free ? "free" : ($src_local ? "both" : "port"))}]
    set to [expr {$dst_local && !$dst_free ? "gated" : (!$dst_local && $dst_free ? "free" : ($dst_local ? "both" : "port"))}]
    if {$from eq "gated" && $to eq "gated"} { set to [expr {[dict size $gates] == 1 ? "gated (same gate)" : "gated (another gate)"}] }
    dict incr counts "$from->$to"
}
puts "hold_banks: $total cells"
dict for {k v} $counts { puts "hold_banks: $k $v" }
