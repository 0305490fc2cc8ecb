# Lane abstract views

set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_2P_1024x32_c2_bm_bist
file mkdir $out_dir
puts "lane_abstract: $corner corner from $::env(LANE_ODB)"

# Timing views of one corner
# Each corner has a session of its own, because with several corners loaded every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${macro_master}_$sram_corner.lib
read_db $::env(LANE_ODB)

# Constraints without driving cells
# The lane's SDC drives its inputs from a cell of the slow library, which would add that cell's delay to
# every arc of the view at all corners, so those lines are left out of a copy.
set sdc_in [open $::env(LANE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out_dir/sst_lane.abstract.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_out

# Behind a built tree the clock is propagated
# The tree counts as built once no register or macro hangs straight on the clk pin.
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { set ::clock_tree_built 0 }
}
read_sdc $sdc_copy
source $platform_dir/setRC.tcl
source flow/common/via_rc.tcl
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Free the scan enable
# The view then holds the scan paths beside the functional ones, so the top times its lane chains in shift.
unset_case_analysis [get_ports scan_en]

# Parasitics
# A routed lane is extracted and a placed one estimated. Its metal fill is grounded first, as in the final
# stage, so that the views carry the coupling to it.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    source flow/common/fill_parasitics.tcl
    puts "lane_abstract: [ground_fill] fill shapes grounded for extraction"
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing

    # Scale the wires to the corner
    # The kit's extraction rules are nominal only, so the view is timed on a copy of the extraction with
    # every capacitance scaled as in the lane's final stage and at sign-off. Each corner writes files of its
    # own, because the three sessions can run side by side.
    source flow/common/rc_corners.tcl
    set nominal_spef $out_dir/sst_lane_nominal_$corner.spef
    set corner_spef $out_dir/sst_lane_$corner.spef
    write_spef $nominal_spef
    puts [exec python3 scripts/spef_corner.py $nominal_spef $corner_spef [dict get $::rc_scale $corner]]
    read_spef $corner_spef
} else {
    estimate_parasitics -placement
}
puts "lane_abstract: clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], wires [expr {$routed ? {extracted} : {estimated}}]"

# Write the views
write_timing_model -library_name sst_lane_$corner -cell_name sst_lane $out_dir/sst_lane_$corner.lib
puts "lane_abstract: wrote $out_dir/sst_lane_$corner.lib"
if {$corner eq "slow"} {
    # Drop the grounded fill, whose net the abstract would take for a supply pin. The lane's obstructions
    # cover the fill's layers whole.
    set fill_net [[ord::get_db_block] findNet FILL_GROUND]
    if {$fill_net ne "NULL"} { odb::dbNet_destroy $fill_net }
    write_abstract_lef -bloat_occupied_layers $out_dir/sst_lane.lef
    puts "lane_abstract: wrote $out_dir/sst_lane.lef"
}
