# Floorplan faults for the plan checker

# Turn a main way so that its pins face the way behind it
set way [$block findInst u_array/u_way1/u_ram]
set left [[$way getBBox] xMin]
$way setPlacementStatus PLACED
$way setOrient MY
lassign [$way getLocation] x y
$way setLocation [expr {$x + $left - [[$way getBBox] xMin]}] $y
$way setPlacementStatus FIRM

# Move an L1 data port to the south edge
set port [$block findBTerm l1d_req_valid]
foreach pin [$port getBPins] {
  foreach shape [$pin getBoxes] {
    set layer [$shape getTechLayer]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set x [expr {[[$block getDieArea] xMax] * 3 / 4}]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED

# Break scan chain 3 after its first flop
set first [lindex [lindex [scan_loads [[$block findBTerm "scan_in\[3\]"] getNet]] 0] 0]
set second [lindex [lindex [scan_loads [[[$first getInst] findITerm QN] getNet]] 0] 0]
$second disconnect

# Widen the die by one site on the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
