# Bad input for check_macro_slack: the north-west and south-east ways of the
# placed slice swapped, so both sit across the slice from their logic
set block [ord::get_db_block]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ways [list [expr {[$box xMin] - [$box yMin]}] $inst]
  }
}
set ways [lsort -integer -index 0 $ways]
set north_west [lindex $ways 0 1]
set south_east [lindex $ways end 1]
set north_west_place [list [$north_west getLocation] [$north_west getOrient]]
set south_east_place [list [$south_east getLocation] [$south_east getOrient]]
foreach {inst place} [list $north_west $south_east_place $south_east $north_west_place] {
  $inst setPlacementStatus PLACED
  $inst setOrient [lindex $place 1]
  $inst setLocation {*}[lindex $place 0]
}
