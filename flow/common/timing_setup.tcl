# Constraints and wire values of a stage

read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
source flow/common/via_rc.tcl

# Barred cells
# Repair takes no clock gate, no bus keeper and no flop that the kit's own flow bars.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# Free the scan enable
# The flow times shift paths and functional paths together at the functional period, so that hold repair
# covers the scan chains too. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
