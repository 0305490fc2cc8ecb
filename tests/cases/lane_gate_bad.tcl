# Damaged lane for the flow gate

# Read constraints that name a missing port and leave out budgets
set ::env(FLOW_SDC) tests/cases/lane_gate_bad.func.sdc

# Take macro 0 off its ground
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set first [$block findInst [lindex $macros 0]]
[$first findITerm VSS!] disconnect

# Move macro 4 off the manufacturing grid and free it
set last [$block findInst [lindex $macros end]]
$last setPlacementStatus PLACED
lassign [$last getLocation] x y
$last setLocation [expr {$x + 1}] $y
