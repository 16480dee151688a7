# Way macros in a north and a south row of pairs facing across pin channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pairs stand back to back with a gap too narrow for a row.
set pair_gap 2.16
set mouth_depth 5.4
set site 0.054
set pin_pitch 0.048
set halo $::env(MACRO_ROWS_HALO_X)

# Macro edges on the row sites keep the cut rows whole
proc on_site {x origin site} {
  return [expr {$origin + round(($x - $origin) / $site) * $site}]
}

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]

# first half north, the rest south
set north_count [expr {([llength $ways] + 1) / 2}]
set rows [list north [lrange $ways 0 [expr {$north_count - 1}]] \
  south [lrange $ways $north_count end]]

set master [[$block findInst [lindex $ways 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Rows start on the M4 pin grid so that every macro pin sits on a track.
# place_macro stops the flow on a macro outside the core or over another
# (MPL-0034, MPL-0041).
set north_y [expr {floor(($core_top - $macro_height) / $pin_pitch) * $pin_pitch}]
set south_y [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]

# The channels take the width that the macros leave, so the outer pairs sit
# flush with the west and east edges.
foreach {row names} $rows {
  set count [llength $names]
  set groups [expr {($count + 1) / 2}]
  set channel [expr {($core_right - $core_left - $count * $macro_width - ($groups - 1) * $pair_gap) / $groups}]
  set channel [expr {floor($channel / $site) * $site}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]

  set x $core_left
  for {set group 0} {$group < $groups} {incr group} {
    set left [lindex $names [expr {2 * $group}]]
    set right [lindex $names [expr {2 * $group + 1}]]

    # a lone last way faces west, with its channel ahead of it
    if {$right eq ""} {
      set x [on_site [expr {$x + $channel}] $core_left $site]
      place_macro -macro_name $left -location [list $x $y] -orientation R0
      set channel_left [expr {$x - $channel}]
      set channel_right $x
      set x [expr {$x + $macro_width}]
    } else {
      place_macro -macro_name $left -location [list $x $y] -orientation MY
      set channel_left [expr {$x + $macro_width}]
      set x [on_site [expr {$channel_left + $channel}] $core_left $site]
      set channel_right $x
      place_macro -macro_name $right -location [list $x $y] -orientation R0
      set x [on_site [expr {$x + $macro_width + $pair_gap}] $core_left $site]
    }

    # The placer packs the channel mouths, where all way signals turn into
    # the middle band; soft blockages keep them for routing and buffers.
    if {$row eq "north"} {
      set mouth_bottom $y
      set mouth_top [expr {$y + $mouth_depth}]
    } else {
      set mouth_bottom [expr {$y + $macro_height - $mouth_depth}]
      set mouth_top [expr {$y + $macro_height}]
    }
    set mouth [odb::dbBlockage_create $block \
      [expr {round(($channel_left + $halo) * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
      [expr {round(($channel_right - $halo) * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $mouth setSoft
  }
}

foreach name $ways {
  [$block findInst $name] setPlacementStatus FIRM
}

