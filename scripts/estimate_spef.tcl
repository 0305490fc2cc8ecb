# Estimated parasitics of a placed level

# Check the inputs
foreach name {CHECK_ODB CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "estimate: $name is not set" }
}
if {![file isfile $::env(CHECK_ODB)]} { error "estimate: missing input $::env(CHECK_ODB)" }

# Read the layout
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
if {[info exists ::env(CHECK_BLOCK_LIB)] && $::env(CHECK_BLOCK_LIB) ne ""} { read_liberty $::env(CHECK_BLOCK_LIB) }
read_db $::env(CHECK_ODB)

# Estimate the wires from the placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/common/via_rc.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} { write_verilog $::env(CHECK_NETLIST) }
puts "estimate: wrote $::env(CHECK_SPEF) from the placement of $::env(CHECK_ODB)"
