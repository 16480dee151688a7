# Slices in a 2 x 2 array east of the west region, register files in the west region
#
# Slice s stands at row s / 2 (0 north) and column s % 2 (0 west). A slice is
# mirrored or turned only if that brings its lookup pins nearer to where the
# issue bus arrives and its completion pins nearer to the east strip by more
# than 10 um in all, and stays R0 otherwise.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set limit $::env(CHANNEL_LIMIT)

# Slices start on the grid shared by sites and the M3 to M5 tracks, and on
# the M4 pitch upward, so that their edge pins meet the top's tracks.
set x_grid 0.432
set y_grid 0.048

set slice_master [[$block findInst u_slice_0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The second column and row start on the last grid point that keeps the channel within the limit.
set array_left [expr {ceil(($core_left + $::env(WEST_REGION_WIDTH)) / $x_grid - 0.001) * $x_grid}]
set east_column [expr {floor(($array_left + $slice_width + $limit) / $x_grid + 0.001) * $x_grid}]
set north_row [expr {floor(($core_bottom + $slice_height + $limit) / $y_grid + 0.001) * $y_grid}]
set column_x [list $array_left $east_column]
set row_y [list $north_row $core_bottom]
set channel_y [expr {($core_bottom + $slice_height + $north_row) / 2}]
set east_strip_left [expr {$east_column + $slice_width}]

# centre of a group of master pins, in the slice's own frame
proc pin_centre {master pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a point of the slice's frame after orientation, placed at x y
proc oriented {point orientation width height x y} {
  lassign $point px py
  switch $orientation {
    R0 { }
    MX { set py [expr {$height - $py}] }
    MY { set px [expr {$width - $px}] }
    R180 { set px [expr {$width - $px}]; set py [expr {$height - $py}] }
  }
  return [list [expr {$x + $px}] [expr {$y + $py}]]
}

set lookup_centre [pin_centre $slice_master lk_*]
set completion_centre [pin_centre $slice_master cpl_*]
set issue_point [list $array_left $channel_y]
set result_point [list $east_strip_left $channel_y]

for {set slice 0} {$slice < 4} {incr slice} {
  set x [lindex $column_x [expr {$slice % 2}]]
  set y [lindex $row_y [expr {$slice / 2}]]
  set best ""
  foreach orientation {R0 MX MY R180} {
    lassign [oriented $lookup_centre $orientation $slice_width $slice_height $x $y] lx ly
    lassign [oriented $completion_centre $orientation $slice_width $slice_height $x $y] cx cy
    set cost [expr {abs($lx - [lindex $issue_point 0]) + abs($ly - [lindex $issue_point 1])
                  + abs($cx - [lindex $result_point 0]) + abs($cy - [lindex $result_point 1])}]
    if {$best eq "" || $cost < $best_cost - 10.0} {
      set best $orientation
      set best_cost $cost
    }
  }
  place_macro -macro_name u_slice_$slice -location [list $x $y] -orientation $best
  utl::info FLW 920 "u_slice_$slice at $x $y, $best."
}

# Channels as placed, held to the limit
set boxes {}
for {set slice 0} {$slice < 4} {incr slice} {
  set box [[$block findInst u_slice_$slice] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set vertical_gap [expr {([lindex $boxes 1 0] - [lindex $boxes 0 2]) / double($dbu)}]
set horizontal_gap [expr {([lindex $boxes 0 1] - [lindex $boxes 2 3]) / double($dbu)}]
utl::info FLW 921 "Vertical channel $vertical_gap um, horizontal channel $horizontal_gap um."
if {$vertical_gap > $limit || $horizontal_gap > $limit} {
  utl::error FLW 922 "A channel between the slices is wider than $limit um."
}

# Register files against the west region's west side, pins facing the core
# edge where the input registers and head registers sit. The first queue by
# name sits just above the horizontal channel's line with the payload above
# it, and the second queue just below the line.
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set queues [instances_of fakeregfile_64x64]
set payloads [instances_of fakeregfile_32x46]
if {[llength $queues] != 2 || [llength $payloads] != 1} {
  utl::error FLW 924 "Expected two queue macros and one payload macro, found $queues and $payloads."
}
set setback 10.8
set gap 4.32
set register_x [expr {ceil(($core_left + $setback) / $x_grid - 0.001) * $x_grid}]
set placed_above $channel_y
set placed_below $channel_y
foreach {name side} [list [lindex $queues 0] above [lindex $payloads 0] above [lindex $queues 1] below] {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  if {$side eq "above"} {
    set y [expr {ceil(($placed_above + $gap / 2) / $y_grid) * $y_grid}]
    set placed_above [expr {$y + $height}]
  } else {
    set y [expr {floor(($placed_below - $gap / 2 - $height) / $y_grid) * $y_grid}]
    set placed_below $y
  }
  place_macro -macro_name $name -location [list $register_x $y] -orientation R0
  utl::info FLW 923 "$name at $register_x $y."
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
