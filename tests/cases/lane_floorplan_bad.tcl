# Damaged lane for the floorplan check

# Turn macro 2 upside down, so its pins face macro 3
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_sram2* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
    }
}

# Move in_valid to the north edge
set die [$block getDieArea]
set term [$block findBTerm in_valid]
foreach pin [$term getBPins] {
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer 400000 [expr {[$die yMax] - $height}] [expr {400000 + $width}] [$die yMax]
$pin setPlacementStatus PLACED

# Drop the last FIFO entry
# The lane then places fewer cells than its outline was sized for, as after a smaller READOUT_DEPTH.
foreach inst [$block getInsts] {
    if {[string match {u_fifo.entry?4?*} [string map {\\ {}} [$inst getName]]]} { odb::dbInst_destroy $inst }
}

# Allow longer chains than the specification
set scan_chain_limit 700

# Take every flop for a synchronizer's first stage
set scan_sync_first_stages {*}
