# Bad input for check_channels: the north-east slice moved 3 um further east
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hake_slice"} {
    set box [$inst getBBox]
    lappend slices [list [expr {[$box xMin] + [$box yMin]}] $inst]
  }
}
set north_east [lindex [lsort -integer -decreasing -index 0 $slices] 0 1]
lassign [$north_east getLocation] x y
$north_east setPlacementStatus PLACED
$north_east setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
