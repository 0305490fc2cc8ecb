# Block timing view

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir $::env(VIEW_DIR)
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_master RM_IHPSG13_2P_1024x32_c2_bm_bist
file mkdir $out_dir
puts "handoff_views: $mode mode at the $corner corner"

# Read the cells of one corner
# Each corner has a session of its own. With several corners loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the chip.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${macro_master}_$sram_corner.lib

# Link both levels
# The view is timed flat, every lane with its own netlist and parasitics, so it holds the paths inside the
# lanes that the lanes' abstracts only approximate.
read_verilog $::env(VIEW_LANE_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
if {![link_design ullapool_sst -no_black_boxes]} {
    puts "handoff_views: ERROR the top and lane netlists do not link"
    exit 1
}

# Read the parasitics of the RC corner
read_spef $::env(VIEW_TOP_SPEF)
set lanes [get_cells -filter "ref_name == sst_lane" *]
foreach lane $lanes { read_spef -path [get_full_name $lane] $::env(VIEW_LANE_SPEF) }
puts "handoff_views: [llength $lanes] lanes, parasitics $::env(VIEW_TOP_SPEF) and $::env(VIEW_LANE_SPEF)"

# Drop the driving cells
# A driving cell of the constraints would add its delay to every arc, and the chip adds its own driver.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out_dir/ullapool_sst.$mode.views.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_out

# Read the constraints
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Write the view
set lib $out_dir/ullapool_sst_${corner}_$mode.lib
write_timing_model -library_name ullapool_sst_$corner -cell_name ullapool_sst $lib
puts "handoff_views: wrote $lib"
