# Registers held in their part of the floorplan during global placement
#
# Global placement has no fence that works here (blockages count against a
# fence and it diverges, GPL-0304), so the flat netlist's registers are held
# instead. Those of u_east go into the middle of the east strip, next to the
# east pins, and every other register stays in the west region, where the
# placement without pins left it or on the region's edge. Global placement
# then places the logic between them, and the registers are released for
# repair and legalization afterwards (flop_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west_right [expr {[$core xMin] + round($::env(WEST_REGION_WIDTH) * $dbu)}]
set east_left [expr {[$core xMax] - round($::env(EAST_STRIP_WIDTH) * $dbu)}]
set east_low [expr {$middle - round($::env(EAST_BLOCK_HEIGHT) * $dbu / 2)}]
set east_high [expr {$middle + round($::env(EAST_BLOCK_HEIGHT) * $dbu / 2)}]
set margin [expr {round(1.0 * $dbu)}]

# Registers moved into a part are spread over their own sites, since the
# repair in timing-driven placement failed on registers stacked on one point
# (RSZ-2008, no wire step between a driver and its loads).
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set column_step [expr {round(1.62 * $dbu)}]
set east_columns [expr {max(1, int(($::env(EAST_STRIP_WIDTH) - 2.0) / 1.62))}]
set east_slot 0
set west_slot 0
set ::held_registers {}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock] || ![$master isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set new_x $x
  set new_y $y
  if {[string match u_east.* [$inst getName]]} {
    if {$x < $east_left + $margin || $y < $east_low || $y > $east_high} {
      # next free slot of a grid that fills the block from its middle outward
      set row [expr {$east_slot / $east_columns}]
      set offset [expr {($row + 1) / 2 * 2 * $row_height * ($row % 2 ? 1 : -1)}]
      set new_x [expr {$east_left + $margin + ($east_slot % $east_columns) * $column_step}]
      set new_y [expr {$middle + $offset}]
      incr east_slot
    }
  } elseif {$x + [$master getWidth] > $west_right - $margin} {
    set new_x [expr {$west_right - $margin - [$master getWidth] - ($west_slot % 6) * $column_step}]
    incr west_slot
  }
  if {$new_x != $x || $new_y != $y} {
    incr moved
  }
  $inst setLocation [expr {$new_x / $site_width * $site_width}] [expr {$new_y / $row_height * $row_height}]
  $inst setPlacementStatus FIRM
  lappend ::held_registers $inst
}
utl::info FLW 940 "Registers held for global placement: [llength $::held_registers], $moved of them moved into their part."
