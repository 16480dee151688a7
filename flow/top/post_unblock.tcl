# Takes the routing obstructions that the post-route repair's route session
# (eco_post.tcl, ECO_POST_MODE=route) put on M2 to M5 in the strips between
# the slices and the die's edge out of the detail-routed database again, so
# that the finished layout carries no obstruction of its own. Run by
# make top-final on flow variant post's 5_2_route.odb, in place.

read_db $::env(UNBLOCK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5}} {
    continue
  }
  if {[$box yMax] >= [$core yMax] || [$box yMin] <= [$core yMin]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 975 "No strip obstruction found in $::env(UNBLOCK_DB)."
}
utl::info FLW 974 "$removed strip obstructions taken out"
write_db $::env(UNBLOCK_DB)
