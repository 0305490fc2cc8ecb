# Damaged top for the floorplan check

# Swap lanes 0 and 1, so the order breaks
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
set first [$block findInst u_lane0]
set second [$block findInst u_lane1]
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y

# Turn lane 2 upside down in its own place
set lane [$block findInst u_lane2]
lassign [$lane getLocation] x y
$lane setOrient R180
$lane setLocation $x $y

# Move lane 3 east by 12 um, into a channel of 52.32 um
set lane [$block findInst u_lane3]
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + 12000}] $y

# Lift one cell of the top into the channel west of lane 2
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} break
}
$cell setPlacementStatus PLACED
$cell setLocation 1640000 1200000

# Move a pin to a new box on a given layer
proc move_pin {name layer_name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
}

# Take tx_axis_tvalid to the west edge, core_clk 20 um east and rx_axis_tready up to TopMetal2
set die [$block getDieArea]
move_pin tx_axis_tvalid Metal3 0 300040 1000 300240
move_pin core_clk Metal4 1674940 0 1675140 1000
move_pin rx_axis_tready TopMetal2 [expr {[$die xMax] - 2000}] 256520 [$die xMax] 258520

# Add a TopMetal2 hop to a routed net
set net [$routed findNet net_clk]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[$routed_db getTech] findLayer TopMetal2] ROUTED
$encoder addPoint 3000000 273000
$encoder addPoint 3100000 273000
$encoder end
