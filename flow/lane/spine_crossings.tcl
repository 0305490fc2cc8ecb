# Spine crossings of the placed lane

source flow/lane/floorplan_settings.tcl

# Placed lane
# The script reads a placed DEF on its own, or counts the design that a stage has open.
if {[info exists ::env(CROSSINGS_DEF)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef -tech $platform_dir/lef/sg13g2_tech.lef
    read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters { read_lef -library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef }
    read_def $::env(CROSSINGS_DEF)
    puts "crossings: [file tail $::env(CROSSINGS_DEF)]"
}
set crossing_block [ord::get_db_block]
set crossing_dbu [expr {double([$crossing_block getDefUnits])}]

# Macro column and cuts
# Each cut runs across the spine at the mid-height of a macro. A net crosses it when its pins lie on both
# sides, because Metal2 to Metal4 are blocked over the macros and the spine holds the only rows there.
set crossing_macros {}
foreach inst [$crossing_block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend crossing_macros $inst }
}
set crossing_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $crossing_macros]
set crossing_core [$crossing_block getCoreArea]
set column_right [[[lindex $crossing_macros 0] getBBox] xMax]
set spine_tracks [expr {int(([$crossing_core xMax] - $column_right - $macro_halo_x * $crossing_dbu) / (0.48 * $crossing_dbu))}]

# Kinds of register
# Registers are told apart by the names that synthesis keeps. The first matching pattern wins.
set register_kinds {
    {u_mem.u_sram*.rd_q*}          {read data}
    {u_acc.recent_data*}           {history registers}
    {u_acc.older_data*}            {history registers}
    {u_corr.xx*}                   {terms}
    {u_corr.yy*}                   {terms}
    {u_corr.re\[*}                 {terms}
    {u_corr.im\[*}                 {terms}
    {u_corr.*}                     {products}
    {in_x_q*}                      {samples}
    {in_y_q*}                      {samples}
    {u_fifo.entry*}                {FIFO words}
    {u_acc.addr_l*}                {addresses}
    {u_acc.recent_addr*}           {addresses}
    {u_acc.drain_count*}           {addresses}
    {in_subband_q*}                {addresses}
    {in_bank_q*}                   {addresses}
    {u_acc.drained_bank*}          {addresses}
}

proc crossing_unescape {name} { string map {\\ {}} $name }

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# A DEF read without timing views marks no master sequential, so registers are known by their clock pin.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc register_kind {inst} {
    if {[[$inst getMaster] isBlock]} { return "read data" }
    set name [crossing_unescape [$inst getName]]
    foreach {pattern kind} $::register_kinds {
        if {[string match $pattern $name]} { return $kind }
    }
    return controls
}

# Driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Origin of a net
# Repair buffers and inverters are passed back to the cell or port that drives the signal.
proc net_origin {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list cell $inst] }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return [list cell $inst] }
        set net $next
    }
    return [list cell [$driver getInst]]
}

# Endpoints of a gate's output
# The fan-out cone is walked through the logic to register inputs, macro pins and output ports.
proc cone_ends {net} {
    set ends {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front] && [dict size $seen] < 4000} {
        set current [lindex $front end]
        set front [lrange $front 0 end-1]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend ends [list pin [$iterm getMTerm] $inst]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
            }
        }
    }
    return $ends
}

proc logic_kind {net} {
    set kinds {}
    foreach end [cone_ends $net] {
        lassign $end type object inst
        if {$type eq "port"} {
            lappend kinds [expr {[string match ro_data* $object] ? "FIFO words" : "controls"}]
            continue
        }
        set pin [$object getName]
        set name [crossing_unescape [$inst getName]]
        if {[string match B_DIN* $pin] || [string match u_acc.recent_data* $name]} {
            lappend kinds "select and adder"
        } elseif {[string match A_ADDR* $pin] || [string match B_ADDR* $pin]} {
            lappend kinds addresses
        } elseif {[string match u_fifo.entry* $name]} {
            lappend kinds "FIFO words"
        } elseif {[string match u_corr.* $name]} {
            lappend kinds "correlator logic"
        } elseif {$pin in {SCD SCE}} {
            continue
        } else {
            lappend kinds controls
        }
    }
    foreach kind {{select and adder} {FIFO words} {correlator logic} addresses} {
        if {$kind in $kinds} { return $kind }
    }
    return controls
}

# Kind of a crossing net
proc crossing_kind {net} {
    if {[$net getSigType] eq "CLOCK"} { return clock }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} { return clock }
    }
    lassign [net_origin $net] type object
    if {$type eq "port"} {
        if {$object eq "clk"} { return clock }
        if {$object eq "scan_en"} { return "scan enable" }
        if {[string match scan_in* $object]} { return "scan chain" }
        return "lane inputs"
    }
    if {$type eq "none"} { return "tie and open" }
    if {[is_register $object]} { return [register_kind $object] }
    if {[string match sg13g2_tie* [[$object getMaster] getName]]} { return "tie and open" }
    return [logic_kind [[net_driver $net] getNet]]
}

# Pin heights of a net
# Scan data pins are kept apart, so that a net that crosses only for its chain counts as scan chain.
proc pin_spans {net} {
    set low 1e18
    set high -1e18
    set scan_low 1e18
    set scan_high -1e18
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set y [[[$iterm getInst] getBBox] yMin] }
        set scan [expr {[[$iterm getMTerm] getName] eq "SCD"}]
        set scan_low [expr {min($scan_low, $y)}]
        set scan_high [expr {max($scan_high, $y)}]
        if {!$scan} {
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach var {low scan_low} { set $var [expr {min([set $var], $y)}] }
        foreach var {high scan_high} { set $var [expr {max([set $var], $y)}] }
    }
    list $low $high $scan_low $scan_high
}

# Count the crossings
set kinds_seen {}
foreach index [lsearch -all $crossing_macros *] { set crossing_count($index) 0 }
foreach net [$crossing_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [pin_spans $net] low high scan_low scan_high
    set kind ""
    set repaired 0
    foreach macro $crossing_macros index [lsearch -all $crossing_macros *] {
        set box [$macro getBBox]
        set cut [expr {([$box yMin] + [$box yMax]) / 2}]
        if {!($scan_low < $cut && $cut < $scan_high)} continue
        if {$low < $cut && $cut < $high} {
            if {$kind eq ""} {
                set kind [crossing_kind $net]
                set driver [net_driver $net]
                set repaired [expr {$driver ne "" && [is_repeater [$driver getInst]]}]
            }
            set this_kind $kind
        } else {
            set this_kind "scan chain"
        }
        if {$this_kind ni $kinds_seen} { lappend kinds_seen $this_kind }
        incr crossing_count($index)
        if {![info exists crossing_kinds($index,$this_kind)]} {
            set crossing_kinds($index,$this_kind) 0
            set crossing_buffered($index,$this_kind) 0
        }
        incr crossing_kinds($index,$this_kind)
        if {$repaired && $this_kind eq $kind} { incr crossing_buffered($index,$this_kind) }
    }
}

# Report
# Each kind is listed with the nets that a repair buffer or inverter drives, out of its total.
set lines {}
lappend lines [format "spine %.2f um beside the halo, %d tracks on each of Metal2 and Metal4" \
    [expr {([$crossing_core xMax] - $column_right) / $crossing_dbu - $macro_halo_x}] $spine_tracks]
set header [format "%-20s" kind]
foreach index [lsearch -all $crossing_macros *] { append header [format " %14s" "macro $index"] }
lappend lines $header
set order [lsort -command {apply {{a b} {
    set count_a [expr {[info exists ::crossing_kinds(0,$a)] ? $::crossing_kinds(0,$a) : 0}]
    set count_b [expr {[info exists ::crossing_kinds(0,$b)] ? $::crossing_kinds(0,$b) : 0}]
    expr {$count_b - $count_a}
}}} $kinds_seen]
foreach kind $order {
    set line [format "%-20s" $kind]
    foreach index [lsearch -all $crossing_macros *] {
        set count [expr {[info exists crossing_kinds($index,$kind)] ? $crossing_kinds($index,$kind) : 0}]
        set buffered [expr {[info exists crossing_buffered($index,$kind)] ? $crossing_buffered($index,$kind) : 0}]
        append line [format " %14s" "$count ($buffered)"]
    }
    lappend lines $line
}
set line [format "%-20s" total]
foreach index [lsearch -all $crossing_macros *] { append line [format " %14d" $crossing_count($index)] }
lappend lines $line
foreach line $lines { puts "crossings: $line" }
if {[info exists ::env(CROSSINGS_REPORT)]} {
    set file [open $::env(CROSSINGS_REPORT) w]
    puts $file [join $lines \n]
    close $file
}
