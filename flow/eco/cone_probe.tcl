# Timing of the patch's inputs and outputs on the base

source flow/top/floorplan_settings.tcl
set open_database $::env(ECO_BASE)/final.odb
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
set ::clock_tree_built 1
source flow/common/timing_setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_BASE)/final_$corner.spef }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ECO_PROBE) w]
puts $out "# net role driver_cell driver_pin x_um y_um arrival_ns slew_ns required_ns sink_x_um sink_y_um"

# Describe one net of the patch
# Its driver's place and the latest arrival and slew at the driver's output, at the slow corner. Where the
# patch moves a flop's D pin off the net, the flop's required time and place come too.
proc probe_net {out net_name role {flop ""}} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "cone_probe: no net $net_name" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "cone_probe: $net_name has no driver" }
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max]
    set slew [get_property $pin slew_max]
    lassign [$inst getLocation] x y
    set required - ; set sink_x - ; set sink_y -
    if {$flop ne ""} {
        set flop_inst [[ord::get_db_block] findInst $flop]
        set d_path [find_timing_paths -to [get_pins "$flop/D"] -path_delay max -corner slow]
        set required [format %.3f [get_property $d_path required]]
        lassign [$flop_inst getLocation] fx fy
        set sink_x [format %.2f [expr {$fx / 1000.0}]]
        set sink_y [format %.2f [expr {$fy / 1000.0}]]
    }
    puts $out [format "%s %s %s %s %.2f %.2f %.3f %.3f %s %s %s" $net_name $role [[$inst getMaster] getName] \
        [[$driver getMTerm] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival $slew $required $sink_x $sink_y]
}

# Checksum increment: the folded sum's bits 5 to 16
foreach bit {5 6 7 8 9 10 11 12 13 14 15 16} {
    set flop "u_packetizer.base_fold_q\\\[$bit\\\]\$_DFF_P_"
    set flop_inst [$block findInst $flop]
    probe_net $out [[[$flop_inst findITerm D] getNet] getName] u$bit $flop
}

# DSCP byte: word 1 and the load enable of the FIFO's data bit 61
foreach {net role} $::env(ECO_PROBE_NETS) { probe_net $out $net $role }
set flop "u_packetizer.fifo_wr_data\\\[61\\\]\$_DFFE_PP_"
probe_net $out [[[[$block findInst $flop] findITerm D] getNet] getName] dscp_d $flop
close $out
puts "cone_probe: wrote $::env(ECO_PROBE)"
