# Block views for hand-off

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_2P_1024x32_c2_bm_bist
file mkdir $out_dir
puts "handoff_views: $corner corner from $::env(VIEW_ODB)"

# Timing views of one corner
# One corner a session, so that the fast view keeps the fast clock-to-output.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${macro_master}_$sram_corner.lib
read_liberty $::env(VIEW_LANE_DIR)/sst_lane_$corner.lib
read_db $::env(VIEW_ODB)

# Constraints without driving cells
# A driving cell of the slow library would add its delay to every arc of every corner's view.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out_dir/ullapool_sst.views.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed top
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing

# Write the views
write_timing_model -library_name ullapool_sst_$corner -cell_name ullapool_sst $out_dir/ullapool_sst_$corner.lib
puts "handoff_views: wrote $out_dir/ullapool_sst_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/ullapool_sst.lef
    puts "handoff_views: wrote $out_dir/ullapool_sst.lef"
}
