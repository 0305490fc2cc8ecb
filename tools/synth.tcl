# Synthesis of one level

set top [lindex $argv 0]
set file_list [lindex $argv 1]
set sdc_file [lindex $argv 2]
set out_dir [lindex $argv 3]
set threads [expr {[llength $argv] > 4 ? [lindex $argv 4] : 8}]
puts "synth: $top from $file_list into $out_dir"

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
file mkdir $out_dir

# Libraries
# The standard cells come first because the first Liberty sets the units. The level's macros follow, as
# SYNTH_MACRO_LIBS and SYNTH_MACRO_LEFS name them.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef {*}$::env(SYNTH_MACRO_LEFS)
set_thread_count $threads

# Barred cells
# Scan flops come only from the scan swap after the floorplan, and clock gates only from the RTL wrappers.
# sg13g2_dfrbp_2 is barred as in the kit's own flow settings.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
read_rtl -top $top {*}$sources

# Modules built apart
# SYNTH_KEEP_MODULES names modules whose logic is shared with no other. The netlist is written flat.
foreach module [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {}}] {
    puts "synth: $module built apart"
    set_keep_hierarchy $module
}

# Register rules
# Registers keep their names and polarity and none is merged, so the rtl check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
# A level's synthesis margins, where it has them, follow its functional constraints.
read_sdc -read_dir /opt/signoff $sdc_file
set margins [file join [file dirname $sdc_file] [file rootname [file rootname [file tail $sdc_file]]].synth.sdc]
if {[file exists $margins]} {
    puts "synth: margins from $margins"
    read_sdc -read_dir /opt/signoff $margins
}

# Build
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
