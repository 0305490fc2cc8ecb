# Timing view of one corner

proc check_fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
    return $::env($name)
}

proc check_file {path} {
    if {![file isfile $path]} { check_fail "missing input $path" }
    return $path
}

set corner [check_env CHECK_CORNER]
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# Check the inputs
# With CHECK_LANE_LIB the top is linked with the lanes by their timing view, as the sign-off times it, and
# the lane's netlist and parasitics are not read.
set lane_view [expr {[info exists ::env(CHECK_LANE_LIB)] && $::env(CHECK_LANE_LIB) ne ""}]
if {$lane_view} {
    set lane_lib [check_file $::env(CHECK_LANE_LIB)]
} else {
    set lane_netlist [check_file [check_env CHECK_LANE_NETLIST]]
    set lane_spef [check_file [check_env CHECK_LANE_SPEF]]
}
set sdc [check_file [check_env CHECK_SDC]]
set flat [expr {[info exists ::env(CHECK_TOP_NETLIST)] && $::env(CHECK_TOP_NETLIST) ne ""}]
if {$flat} {
    set top_netlist [check_file $::env(CHECK_TOP_NETLIST)]
    set top_spef [check_file [check_env CHECK_TOP_SPEF]]
} elseif {$lane_view} {
    check_fail "CHECK_LANE_LIB needs the top netlist"
}

# Read the cells of the corner
read_liberty [check_file $stdcell_lib/sg13g2_stdcell_$corner_suffix.lib]
read_liberty [check_file $sram_lib/${macro_master}_$macro_suffix.lib]
if {$lane_view} { read_liberty $lane_lib }

# Link the levels
if {!$lane_view} { read_verilog $lane_netlist }
if {$flat} {
    read_verilog $top_netlist
    if {![link_design ullapool_sst -no_black_boxes]} { check_fail "the top and lane netlists do not link" }
    set lanes [lsort [lmap inst [get_cells -filter "ref_name == sst_lane" *] { get_full_name $inst }]]
    if {[llength $lanes] == 0} { check_fail "the top netlist holds no sst_lane instance" }
} else {
    if {![link_design sst_lane -no_black_boxes]} { check_fail "the lane netlist does not link" }
    set lanes {}
}
set linked [expr {$lane_view ? "lanes $lanes by their view [file tail $lane_lib]" : $flat ? "lanes $lanes" : "lane alone"}]
puts "$check_name: $corner corner, [llength [get_cells -hierarchical *]] instances, $linked"
puts "$check_name: constraints $sdc"

# Read the parasitics
# The lane is hardened once, so every lane instance takes the same file.
if {$lane_view} {
    read_spef $top_spef
} elseif {$flat} {
    read_spef $top_spef
    foreach lane $lanes { read_spef -path $lane $lane_spef }
} else {
    read_spef $lane_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts "$check_name: parasitics [string map {\n { }} [string trim $annotation]]"

# Refuse parasitics that miss the netlist
# Every driver without parasitics is sorted by kind, and one with a load fails, because the file misses its
# net. Only unloaded drivers may stay bare. In release 1.2's flat timing they are 1,256: the macros' unused
# B_DOUT pins (640), the outputs of free spare cells, which have no net (611), and spare tie cells whose
# loads all went to used spares (5).
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { check_fail "unreadable parasitic annotation report" }
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare_names {}
foreach line [lrange [split $unannotated \n] 1 end] {
    if {[string match "Found *" $line]} { break }
    if {[string trim $line] ne ""} { lappend bare_names [string trim $line] }
}
if {[llength $bare_names] != $bare} { check_fail "the timer lists [llength $bare_names] of its $bare bare drivers" }

set kinds [dict create]
set loaded {}
foreach name $bare_names {
    # Find the driver
    set pin [get_pins -quiet $name]
    set master ""
    if {[llength $pin] == 1} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set pin [sta::get_port_pin [get_ports $name]]
    } else {
        check_fail "cannot find the bare driver $name"
    }

    # Count its loads
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load]} { incr loads }
    }
    $iterator finish

    # Sort it by kind
    if {$master eq $macro_master} {
        set kind "macro output [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
    } elseif {[string match sg13g2_tie* $master]} {
        set kind "tie cell"
    } elseif {$master eq "sst_lane"} {
        set kind "lane output"
    } elseif {$master ne "" && $loads == 0} {
        set kind "unloaded cell output"
    } else {
        set kind "other"
    }
    dict incr kinds $kind
    if {$loads > 0} { lappend loaded "$name ($kind, [expr {$loads == 1 ? {1 load} : "$loads loads"}])" }
}
set counts [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }]
puts "$check_name: bare drivers by kind: [expr {$bare ? [join $counts {, }] : {none}}]"
foreach driver [lrange $loaded 0 9] { puts "$check_name: bare driver with a load: $driver" }
if {[llength $loaded]} { check_fail "[llength $loaded] of $bare bare drivers have loads, first [lindex $loaded 0]" }

# Read the constraints
# The tree is built, so the port budgets count from the mean arrival at the registers. A caller that sets
# strict_constraints fails on a warning of the reader too, because a port that is not found only warns.
# STA-3793 is let through with the lanes' views, because it only says that a case value reaches a view whose
# inside the timer cannot follow, as at sign-off.
set ::clock_tree_built 1
if {[info exists ::strict_constraints] && $::strict_constraints} {
    if {[catch {with_output_to_variable messages { read_sdc $sdc }} error]} { check_fail "cannot read $sdc: $error" }
    puts -nonewline $messages
    set expected [expr {$lane_view ? {STA-3793} : {}}]
    foreach line [split $messages \n] {
        if {[regexp {^\[(?:WARNING|ERROR) (\S+)\]} $line -> id] && $id ni $expected} { check_fail "$sdc: $line" }
    }
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Apply a damaging case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "$check_name: applying case $::env(CHECK_CASE)"
    source [check_file $::env(CHECK_CASE)]
}
