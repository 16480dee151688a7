# Nets whose routed wires pass over the given cells
#
# A cell that an ECO places or resizes on a routed database can stand under
# the M1 and M2 wires of nets that it does not touch. With those nets held,
# detailed routing of the changed nets alone ended with shorts that it
# could not take out (two on M2 on the routed slice with 15 new buffers).
# Their wires are destroyed as well, and they are routed again on their
# old guides.

# Names of the nets, other than those in skip, with an M1 or M2 segment or
# a via to M1 or M2 within halo (database units) of a box in boxes
proc wires_over_cells {block boxes halo skip} {
  set bucket_size 5000
  set buckets {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    for {set bx [expr {[lindex $box 0] / $bucket_size}]} {$bx <= [lindex $box 2] / $bucket_size} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bucket_size}]} {$by <= [lindex $box 3] / $bucket_size} {incr by} {
        dict lappend buckets $bx,$by $box
      }
    }
  }

  set low_layers {M1 M2}
  set low_vias {V1 V2}
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    $decoder begin $wire
    set previous ""
    set layer ""
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
          || $op == $::odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set previous ""
        continue
      }
      if {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set cut ""
        foreach via_box [$via getBoxes] {
          set via_layer [$via_box getTechLayer]
          if {$via_layer ne "NULL" && [$via_layer getType] eq "CUT"} {
            set cut [$via_layer getName]
          }
        }
        if {$cut in $low_vias && $previous ne ""} {
          lassign $previous x y
          set hit [segment_hits $buckets $bucket_size $x $y $x $y]
        }
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $layer in $low_layers} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set hit [segment_hits $buckets $bucket_size $x0 $y0 $x1 $y1]
        }
        set previous $point
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc segment_hits {buckets bucket_size x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  for {set bx [expr {$left / $bucket_size}]} {$bx <= $right / $bucket_size} {incr bx} {
    for {set by [expr {$bottom / $bucket_size}]} {$by <= $top / $bucket_size} {incr by} {
      if {![dict exists $buckets $bx,$by]} {
        continue
      }
      foreach box [dict get $buckets $bx,$by] {
        lassign $box a b c d
        if {$left <= $c && $right >= $a && $bottom <= $d && $top >= $b} {
          return 1
        }
      }
    }
  }
  return 0
}
