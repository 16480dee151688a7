# Scan flops and chains on the database, for both levels

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 901 "Scan port $port_name is missing."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Swap every rising-edge flop for its scan twin and tie SE to the enable port.
# OpenROAD's scan_replace fails on this kit, so each flop is rebuilt under its
# own name.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $block $scan_enable_port]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      utl::error FLW 902 "[$inst getName] ($master_name) has no scan twin."
    }

    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 903 "Swapped $swapped flops for scan flops."
}

# The flop whose D a synchronizer's first stage drives, directly or through
# one buffer or inverter
proc scan_second_stage {first} {
  set net [[$first findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set term [[$load getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $term eq "D"} {
      return $inst
    }
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [llength [$inst getITerms]] > 4} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        set flop [$next getInst]
        if {[string match SDF* [[$flop getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          return $flop
        }
      }
    }
  }
  return ""
}

# Chains from scan_in[i] to scan_out[i] by location: horizontal bands of equal
# flop count, each walked west to east in columns that alternate up and down.
# SDFH has only QN, so every link inverts. No lockup latch is added, so every
# flop on a chain must share one clock tree in shift.
proc scan_stitch_chains {args} {
  array set option {-chains 4 -scan_in scan_in -scan_out scan_out
    -max_length 700 -column 5.0 -first_stage *first_stage* -report "" -by_clock 0}
  array set option $args
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flop_count [llength $flops]

  # synchronizer pairs stay together, second stage right after the first
  set partner {}
  set second_stages {}
  foreach inst $flops {
    if {![string match $option(-first_stage) [$inst getName]]} {
      continue
    }
    set second [scan_second_stage $inst]
    if {$second eq ""} {
      utl::error FLW 904 "No second stage found after [$inst getName]."
    }
    dict set partner $inst $second
    lappend second_stages $second
  }

  # units of one flop, or a synchronizer pair, at their first flop's centre
  set units {}
  foreach inst $flops {
    if {$inst in $second_stages} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner $inst]} {
      lappend members [dict get $partner $inst]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend units [list $x $y $members]
  }

  # bands of equal flop count
  set units [lsort -real -index 1 $units]
  set bands {}
  set band {}
  set filled 0
  set chain 0
  foreach unit $units {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if {$chain < $option(-chains) - 1 && $filled >= ($chain + 1) * $flop_count / double($option(-chains))} {
      lappend bands $band
      set band {}
      incr chain
    }
  }
  lappend bands $band
  if {[llength $bands] != $option(-chains)} {
    utl::error FLW 905 "$flop_count flops fill only [llength $bands] of $option(-chains) chains."
  }

  set report {}
  for {set chain 0} {$chain < $option(-chains)} {incr chain} {
    # With -by_clock, the flops of one clock net (one clock gate, or the
    # free clock) follow each other, groups in the serpentine order of
    # their centres. Linked across two gates' subtrees, a chain link's
    # hold rests on the skew between them: on the top, 2,367 of 3,126 such
    # links needed hold buffers after the tree, against none of 1,700
    # links within one leaf.
    set groups {}
    foreach unit [lindex $bands $chain] {
      set key ""
      if {$option(-by_clock)} {
        set clock [[lindex $unit 2 0] findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          set key [[$clock getNet] getName]
        }
      }
      dict lappend groups $key $unit
    }
    set keyed_groups {}
    dict for {key members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set column [expr {int(floor($x / $option(-column)))}]
      lappend keyed_groups [list $column [expr {$column % 2 ? -$y : $y}] $members]
    }

    # serpentine walk of each group
    set order {}
    foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed_groups]] {
      set keyed {}
      foreach unit [lindex $group 2] {
        lassign $unit x y members
        set column [expr {int(floor($x / $option(-column)))}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $members]
      }
      foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[lindex $unit 2]
      }
    }
    if {[llength $order] > $option(-max_length)} {
      utl::error FLW 906 "Chain $chain holds [llength $order] flops, over $option(-max_length)."
    }

    # links
    set previous [scan_port_net $block "$option(-scan_in)\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_output_net $block $inst]
    }

    # chain end replaces the tie-off that the RTL put on scan_out
    set port [$block findBTerm "$option(-scan_out)\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      scan_remove_tie $tied
    }
    $port connect $previous

    set index 0
    foreach inst $order {
      lappend report "$chain $index [$inst getName]"
      incr index
    }
    utl::info FLW 907 "Chain $chain: [llength $order] flops."
  }

  if {$option(-report) ne ""} {
    set file [open $option(-report) w]
    puts $file "# chain position instance"
    puts $file [join $report \n]
    close $file
  }
}

# Remove a tie cell and its net once nothing reads them
proc scan_remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
    set driver [$term getInst]
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
