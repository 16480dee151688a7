# Keep-outs before global placement: nothing over the slices, and only repeaters in the channels
#
# The channel blockages are soft, so global placement leaves the channels to
# the repeaters that repair puts there later.

set block [ord::get_db_block]
set boxes {}
for {set slice 0} {$slice < 4} {incr slice} {
  set box [[$block findInst u_slice_$slice] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_create $block {*}[lindex $boxes end]
}

# slices 0 and 1 form the north row, 0 and 2 the west column
lassign [lindex $boxes 0] north_west_left north_west_bottom north_west_right north_west_top
lassign [lindex $boxes 1] north_east_left
lassign [lindex $boxes 2] south_west_left south_west_bottom south_west_right south_west_top
lassign [lindex $boxes 3] south_east_left south_east_bottom south_east_right

set vertical [odb::dbBlockage_create $block $north_west_right $south_west_bottom $north_east_left $north_west_top]
$vertical setSoft
set horizontal [odb::dbBlockage_create $block $south_west_left $south_west_top $south_east_right $north_west_bottom]
$horizontal setSoft

# Pins before the placement that decides the scan order. Placed against no
# pins, the result queue's credit counters and the snoop queue settled in the
# west region and were stitched there. The flow skips its own placement
# without pins once every pin is placed, and places the pins once more
# against this placement in its next step.
source [file join [file dirname [info script]] pin_sides.tcl]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
