# Registers held in their part of the floorplan during global placement
#
# Global placement has no fence that works here (blockages count against a
# fence and it diverges, GPL-0304), so the flat netlist's registers are held
# instead. Those of u_east go into a block at the middle of the east strip,
# next to the east pins, and every other register stays in the west region,
# where the placement without pins left it or on the region's edge. Global
# placement then places the logic between them, and the registers are
# released for repair and legalization afterwards (flop_release.tcl).
#
# Every held register is put on a free run of sites of a row, with one free
# site on each side, so that no two held registers overlap. The placement
# without pins leaves about a fifth of them on top of each other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west_right [expr {[$core xMin] + round($::env(WEST_REGION_WIDTH) * $dbu)}]
set east_left [expr {[$core xMax] - round($::env(EAST_STRIP_WIDTH) * $dbu)}]
set east_low [expr {$middle - round($::env(EAST_BLOCK_HEIGHT) * $dbu / 2)}]
set east_high [expr {$middle + round($::env(EAST_BLOCK_HEIGHT) * $dbu / 2)}]
set margin [expr {round(1.0 * $dbu)}]

# Free sites of each row in the west region and the east strip, one character a site
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set origin [$core xMin]
set sites [expr {([$core xMax] - $origin) / $site_width}]
set ::row_sites [dict create]
set ::row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $::row_sites $y]} {
    dict set ::row_sites $y [string repeat 1 $sites]
  }
  dict set ::row_orient $y [$row getOrient]
  foreach {low high} [list [$box xMin] [expr {min([$box xMax], $west_right - $margin)}] \
                           [expr {max([$box xMin], $east_left + $margin)}] [$box xMax]] {
    set first [expr {($low - $origin + $site_width - 1) / $site_width}]
    set last [expr {($high - $origin) / $site_width - 1}]
    if {$last >= $first} {
      dict set ::row_sites $y [string replace [dict get $::row_sites $y] $first $last \
        [string repeat 0 [expr {$last - $first + 1}]]]
    }
  }
}

proc mark_sites {x_low x_high y_low y_high} {
  upvar origin origin site_width site_width row_height row_height
  for {set y [expr {$y_low / $row_height * $row_height}]} {$y < $y_high} {incr y $row_height} {
    if {![dict exists $::row_sites $y]} continue
    set first [expr {max(0, ($x_low - $origin) / $site_width)}]
    set last [expr {($x_high - $origin + $site_width - 1) / $site_width - 1}]
    set line [dict get $::row_sites $y]
    set last [expr {min($last, [string length $line] - 1)}]
    if {$last >= $first} {
      dict set ::row_sites $y [string replace $line $first $last [string repeat 1 [expr {$last - $first + 1}]]]
    }
  }
}

# Taps, macros and other fixed cells take their sites
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    mark_sites [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}

# Nearest free run of sites to x y, with one free site on each side
proc free_spot {x y width} {
  upvar origin origin site_width site_width row_height row_height
  set span [expr {($width + $site_width - 1) / $site_width}]
  set pattern [string repeat 0 [expr {$span + 2}]]
  set want [expr {($x - $origin) / $site_width - 1}]
  set home [expr {$y / $row_height * $row_height}]
  set best ""
  for {set step 0} {$step < 400} {incr step} {
    set reach [expr {$step * $row_height}]
    if {$best ne "" && $reach > [lindex $best 0]} break
    foreach row_y [lsort -unique [list [expr {$home - $reach}] [expr {$home + $reach}]]] {
      if {![dict exists $::row_sites $row_y]} continue
      set line [dict get $::row_sites $row_y]
      foreach found [list [string first $pattern $line [expr {max(0, $want)}]] \
                          [string last $pattern $line [expr {max(0, $want)}]]] {
        if {$found < 0} continue
        set cost [expr {abs($found - $want) * $site_width + $reach}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost [expr {$found + 1}] $row_y]
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost site row_y
  dict set ::row_sites $row_y [string replace [dict get $::row_sites $row_y] $site \
    [expr {$site + $span - 1}] [string repeat 1 $span]]
  return [list [expr {$origin + $site * $site_width}] $row_y]
}

# Wanted spot of each register: u_east's outside the block are spread over
# the block from its middle outward, column by column, and the others at
# the west region's edge keep their row.
set east_step [expr {round(1.62 * $dbu)}]
set east_columns [expr {max(1, int(($::env(EAST_STRIP_WIDTH) - 2.0) / 1.62))}]
set registers {}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock] || ![$master isSequential]} {
    continue
  }
  set is_east [string match u_east.* [$inst getName]]
  lassign [$inst getLocation] x y
  if {$is_east && ($x < $east_left + $margin || $y < $east_low || $y > $east_high)} {
    lappend outside $inst
    continue
  }
  if {!$is_east && $x + [$master getWidth] > $west_right - $margin} {
    set x [expr {$west_right - $margin - [$master getWidth]}]
  }
  lappend registers [list $inst $x $y]
}
set block_rows [expr {($east_high - $east_low) / $row_height}]
set needed_rows [expr {([llength $outside] + $east_columns - 1) / $east_columns}]
set pitch [expr {max(1, $block_rows / max(1, $needed_rows))}]
set slot 0
foreach inst $outside {
  set row [expr {$slot / $east_columns}]
  set offset [expr {($row + 1) / 2 * $pitch * $row_height * ($row % 2 ? 1 : -1)}]
  lappend registers [list $inst [expr {$east_left + $margin + ($slot % $east_columns) * $east_step}] \
    [expr {$middle + $offset}]]
  incr slot
}

set ::held_registers {}
set moved 0
set stuck 0
foreach entry $registers {
  lassign $entry inst x y
  lassign [$inst getLocation] old_x old_y
  set spot [free_spot $x $y [[$inst getMaster] getWidth]]
  if {$spot eq ""} {
    incr stuck
    set spot [list [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]]
  }
  lassign $spot x y
  if {abs($x - $old_x) > 2 * $margin || abs($y - $old_y) > 2 * $margin} {
    incr moved
  }
  if {[dict exists $::row_orient $y]} {
    $inst setOrient [dict get $::row_orient $y]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::held_registers $inst
}
utl::info FLW 940 "Registers held for global placement: [llength $::held_registers],\
  $moved of them moved more than 2 um, [llength $outside] into the east block, $stuck without a free spot."

# Clock roots beside their ports: each clock mux is held next to the port of
# its functional clock, so that the port's driver sees a net of a few um.
# Placed freely, u_core_clock_mux stood 40 um from clk, and its input read
# 126 ps of slew at TT after the tree.
foreach {mux port} {u_core_clock_mux clk u_apb_clock_mux pclk} {
  set inst [$block findInst $mux]
  set bterm [$block findBTerm $port]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 951 "No clock mux $mux or port $port."
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set spot [free_spot $x $y [[$inst getMaster] getWidth]]
  if {$spot eq ""} {
    utl::error FLW 952 "No free spot for $mux beside $port."
  }
  lassign $spot x y
  if {[dict exists $::row_orient $y]} {
    $inst setOrient [dict get $::row_orient $y]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::held_registers $inst
  utl::info FLW 953 [format "%s held beside %s at %.2f %.2f um" $mux $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
