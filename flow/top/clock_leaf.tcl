# Clock leaf split, shared by the repairs before and after detailed routing
#
# A split copies the leaf buffer, with the same input, halves the sinks
# along the longer side of their box, and puts each buffer at the middle of
# its half. Copies are named clkbuf_PREFIX_N on clknet_PREFIX_N, with the
# prefix in ::split_prefix and the count in ::split_count.

proc leaf_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Split of one leaf: the copy of its buffer takes the far half
proc split_leaf {block name} {
  set net [$block findNet $name]
  set driver [leaf_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 975 "Leaf $name has no buffer driver and is not split."
    return {}
  }
  set buffer [$driver getInst]
  set sinks {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  # halves along the longer side of the sinks' box, each buffer at the
  # middle of its own half
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
  if {$half == 0} {
    set groups [list $sinks]
  }
  set drivers [list $buffer]
  if {[llength $groups] == 2} {
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_${::split_prefix}_$::split_count]
    set copy_net [odb::dbNet_create $block clknet_${::split_prefix}_$::split_count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink [lindex $groups 1] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    lappend drivers $copy
    incr ::split_count
  }
  foreach inst $drivers group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  return $drivers
}
