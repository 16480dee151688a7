# Bad input for check_floorplan: the first north way turned to R0 and rst_n
# moved to the east edge of the placed slice
set block [ord::get_db_block]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ways [list [[$inst getBBox] xMin] [[$inst getBBox] yMax] $inst]
  }
}
set north_west [lindex [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $ways]] 0 2]
$north_west setPlacementStatus PLACED
$north_west setOrient R0

set die [$block getDieArea]
foreach pin [[$block findBTerm rst_n] getBPins] {
  foreach box [$pin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set layer [$box getTechLayer]
    set y1 [$box yMin]
    set y2 [$box yMax]
  }
  odb::dbBPin_destroy $pin
  set moved [odb::dbBPin_create [$block findBTerm rst_n]]
  odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2
  $moved setPlacementStatus PLACED
}
