# Netlist for the equivalence check

source $::env(FLOW_DIR)/floorplan_settings.tcl
set open_database $::env(FLOW_RESULTS)/$::env(FLOW_GATE_STAGE).odb
source flow/common/libraries.tcl

# Take the scan outputs off
# The RTL ties the scan outputs low and the stitch drives them from the chains, so they are left out of the
# comparison, which holds scan_en low.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog $::env(FLOW_EQUIVALENCE_NETLIST)
puts "equivalence_netlist: wrote $::env(FLOW_EQUIVALENCE_NETLIST) without the scan outputs"
