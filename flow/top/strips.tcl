# Strips between a slice and the die's edge closed on M2 to M5
#
# The strips between a slice's north or south edge and the die's edge
# (2.3 um and 2.2 um) are closed on M2 to M5 by routing obstructions, which
# the detailed router keeps to as well. A region adjustment of the global
# router's capacity to none was tried first and left the nets on M2 in the
# strip, with no message. On the layout of commit 5305ab4 five nets from
# u_slice_1's side ran 155 um along M2 in the strip above u_slice_0 and
# reached 321 to 442 ps of slew at SS, where M6 across the slice was free
# (2,033 tracks over its height).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "hake_slice"} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  # from 0.2 um inside the slice's edge: its own obstructions stop
  # 0.133 um short of it, and the route session at 2026-12-23 05:48 ran
  # net23334 156 um along M2 in that gap, under the first strips' edge
  set inside [expr {round(0.2 * $dbu)}]
  set keep_pins [expr {3 * $dbu}]
  if {[$die yMax] - [$box yMax] < 10 * $dbu} {
    lappend strips [list [$box xMin] [expr {[$box yMax] - $inside}] [$box xMax] [$die yMax]]
  }
  if {[$box yMin] - [$die yMin] < 10 * $dbu} {
    lappend strips [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] + $inside}]]
  }
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    # The top's own pins on the die's edge keep 3 um free on either
    # side: the strips of commit bfac2f4 covered the scan pins by the
    # slices' corners, and detailed routing stalled at 31 violations
    # (shorts of scan_in and scan_out with the obstructions, and spacing
    # between their access wires).
    set spans [list [list $x0 $x1]]
    foreach bterm [$block getBTerms] {
      # signal pins only: the supplies' pins are the M9 straps
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box yMax] < $y0 - $keep_pins || [$box yMin] > $y1 + $keep_pins} {
            continue
          }
          set cut0 [expr {[$box xMin] - $keep_pins}]
          set cut1 [expr {[$box xMax] + $keep_pins}]
          set next {}
          foreach span $spans {
            lassign $span a b
            if {$cut1 <= $a || $cut0 >= $b} {
              lappend next $span
              continue
            }
            if {$cut0 > $a} {
              lappend next [list $a $cut0]
            }
            if {$cut1 < $b} {
              lappend next [list $cut1 $b]
            }
          }
          set spans $next
        }
      }
    }
    foreach span $spans {
      lassign $span a b
      foreach layer {M2 M3 M4 M5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $a $y0 $b $y1
      }
      set region [lmap v [list $a $y0 $b $y1] {expr {$v / double($dbu)}}]
      utl::info FLW 1020 "[$inst getName]: strip $region closed on M2 to M5"
    }
  }
}
