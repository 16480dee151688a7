# Last repairs before detailed routing, on the final global routes, one mode a session
#
# The top is routed in detail once. What the routed top used to need after
# its first detailed routing is mended here on the global routes instead,
# aimed past the specification's limits by the margins in flow/top.mk:
#
#   ECO_MARGIN_MODE=clock (func SDC): the clock delay buffers named in
#     ECO_MARGIN_CLOCK_REMOVE go (port-register skew); a clock buffer whose
#     input is over ECO_MARGIN_SLEW at SS gets the buffer with the smallest
#     input; a leaf with a clock pin of a register or clock gate over
#     ECO_MARGIN_CLOCK_PIN_SLEW at SS is split in two; the
#     driver of every pin over ECO_MARGIN_SLEW gets the strongest buffer.
#   ECO_MARGIN_MODE=func or shift: hold with that mode's SDC and margin
#     (in shift, the slices' scan_in pins and the APB side's copies).
#
# Each session ends with an incremental global route of the nets it
# changed. Hold is repaired in sessions of its own: after the swaps and new
# clock buffers of the clock session, repair_timing in the same session
# stopped with EST-0104 (inconsistent parasitics state).

set mode $::env(ECO_MARGIN_MODE)
if {$mode ni {clock func shift}} {
  utl::error FLW 1000 "ECO_MARGIN_MODE must be clock, func or shift, not $mode."
}
set eco_db $::env(ECO_MARGIN_IN)
set eco_spef ""
set eco_sdc $::env(HAKE_ROOT)/constraints/hake_sf_[expr {$mode eq "shift" ? "shift" : "func"}].sdc
source $::env(HAKE_ROOT)/flow/top/eco_load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source $::env(HAKE_ROOT)/flow/top/clock_leaf.tcl

proc margin_report {what} {
  utl::info FLW 1001 [format "%s: %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps" $what \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
margin_report "Before the repair ($mode)"
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Only new and changed cells move: the rest are locked while legalizing
proc legalize {block before} {
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc swap_master {inst master_name why} {
  set old [[$inst getMaster] getName]
  # an inverter gets the strongest inverter
  if {[regexp {^INVx[0-9]+_} $old] && [regexp {^BUFx} $master_name]} {
    set master_name $::env(ECO_MARGIN_STRONG_INVERTER)
  }
  if {$old eq $master_name} {
    return 0
  }
  if {![regexp {^(BUF|INV)x([0-9]+)} $old]} {
    utl::info FLW 1002 "[$inst getName] is a $old, neither a buffer nor an inverter: $why left as it is"
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1003 "No master $master_name."
  }
  $inst swapMaster $master
  utl::info FLW 1004 "[$inst getName] $old to $master_name: $why"
  return 1
}

if {$mode eq "clock"} {
  global_route -start_incremental

  # Clock delay buffers that hold the east strip's port registers late
  # against the port registers' mean arrival. Taking out two of them on the
  # routed layout of the earlier three-routing flow brought the port skew
  # from 66.8 to 48.3 ps at FF (limit 58.8 ps).
  foreach name $::env(ECO_MARGIN_CLOCK_REMOVE) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1005 "Clock buffer $name is not in the database."
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {![string match BUFx* [[$inst getMaster] getName]] || $in_net eq "NULL" || $out_net eq "NULL"
        || [$in_net getSigType] ne "CLOCK" || [$out_net getSigType] ne "CLOCK"} {
      utl::error FLW 1006 "$name is not a buffer between two clock nets."
    }
    set loads {}
    foreach term [$out_net getITerms] {
      if {[$term getInst] ne $inst} {
        lappend loads $term
      }
    }
    foreach term $loads {
      $term disconnect
      $term connect $in_net
    }
    utl::info FLW 1007 "$name taken out: [$in_net getName] now drives [llength $loads] pins"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }

  # Chains of clock buffers fed from a clock port, each buffer with one
  # load, are spread evenly from the port to the chain's load, with more
  # buffers where a hop would be longer than ECO_MARGIN_CLOCK_HOP um. The
  # tree builder put the delay buffers of the east strip's branch together
  # at the far end, 208 um from the clk port, so the port's own driver drove
  # that wire (341.6 ps at SS on these routes against the 320 ps limit).
  # Spread along the wire, the chain keeps its stages and about its delay.
  set clock_buffer [[ord::get_db] findMaster $::env(ECO_MARGIN_CLOCK_BUFFER)]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$bterm getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$net getITerms] {
      set chain {}
      set term $iterm
      while {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        set inst [$term getInst]
        lappend chain $inst
        set loads {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set term [lindex $loads 0]
      }
      if {![llength $chain]} {
        continue
      }
      # the chain's end: its last buffer's loads
      set sum_x 0
      set sum_y 0
      set loads {}
      foreach load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
          lassign [$load getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      set end [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      # only a chain that ends at one place
      set spread 0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        set spread [expr {max($spread, abs($x - [lindex $end 0]) + abs($y - [lindex $end 1]))}]
      }
      if {$spread > 20 * $dbu} {
        continue
      }
      set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
      set hops [expr {max([llength $chain] + 1, int(ceil($length / ($::env(ECO_MARGIN_CLOCK_HOP) * double($dbu)))))}]
      if {$length < 2 * $::env(ECO_MARGIN_CLOCK_HOP) * $dbu && [llength $chain] == 1} {
        continue
      }
      # buffers added at the end of the chain, ahead of its loads
      while {[llength $chain] < $hops - 1} {
        set name margin_clock_$added
        set inst [odb::dbInst_create $block $clock_buffer $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        $new_net setSigType CLOCK
        set tail [[[lindex $chain end] findITerm Y] getNet]
        foreach load $loads {
          $load disconnect
          $load connect $new_net
        }
        [$inst findITerm A] connect $tail
        [$inst findITerm Y] connect $new_net
        lappend chain $inst
        incr added
      }
      set step 1
      foreach inst $chain {
        set x [expr {round([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $step / double($hops))}]
        set y [expr {round([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $step / double($hops))}]
        set x [expr {max([$core xMin] + $dbu, min($x, [$core xMax] - [[$inst getMaster] getWidth] - $dbu))}]
        set y [expr {max([$core yMin] + $dbu, min($y, [$core yMax] - [[$inst getMaster] getHeight] - $dbu))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr step
      }
      utl::info FLW 1013 [format "Chain from port %s: %d buffers over %.1f um in %d hops" [$bterm getName] \
        [llength $chain] [expr {$length / double($dbu)}] $hops]
    }
  }
  utl::info FLW 1014 "$added buffers added to clock chains from the ports"

  legalize $block $before
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/margin_congestion_clock.rpt
  estimate_parasitics -global_routing
  margin_report "After the clock buffers"

  # Clock nets. A clock buffer with a slow input gets the buffer whose
  # input pin is smallest (0.51 fF against 1.12 fF).
  global_route -start_incremental
  set slow_clock_pins {}
  set slow_clock_inputs {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 1008 "No slew for [get_full_name $pin]: $slew"
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      if {$slew > $::env(ECO_MARGIN_CLOCK_PIN_SLEW)} {
        lappend slow_clock_pins [list $pin $iterm $slew]
      }
    } elseif {[string match BUF* $master] && $slew > $::env(ECO_MARGIN_SLEW)} {
      lappend slow_clock_inputs [list $pin $iterm $slew]
    }
  }
  # Each leaf with a slow pin is split. A tree buffer of its own at each
  # slow pin was tried first: on the leaf of u_match.g_entry[21] eight such
  # buffers added their inputs to a net whose driver stood 35 um from its
  # registers, and the three registers left on it went from under 52 ps to
  # 76.3 ps at SS.
  set ::split_prefix margin_split
  set ::split_count 0
  set slow_leaves {}
  foreach entry $slow_clock_pins {
    lassign $entry pin iterm slew
    dict set slow_leaves [[$iterm getNet] getName] [get_full_name $pin]
  }
  dict for {name pin} $slow_leaves {
    set drivers [split_leaf $block $name]
    utl::info FLW 1009 "Leaf $name split in [llength $drivers] ($pin)"
  }
  foreach entry $slow_clock_inputs {
    lassign $entry pin iterm slew
    swap_master [$iterm getInst] $::env(ECO_MARGIN_CLOCK_SMALL) [format "input %.1f ps at SS" $slew]
  }
  legalize $block $before
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/margin_congestion_clock_pins.rpt
  estimate_parasitics -global_routing
  margin_report "After the clock pins"

  # Slew on signal nets: the driver of a standard-cell pin over the target
  # gets the strongest buffer. The slices' and macros' pins have no limit in
  # their views.
  global_route -start_incremental
  set over {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::env(ECO_MARGIN_SLEW)} {
      dict lappend over [[$iterm getNet] getName] [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set swapped 0
  dict for {net_name pins} $over {
    foreach term [[$block findNet $net_name] getITerms] {
      if {[$term isOutputSignal]} {
        incr swapped [swap_master [$term getInst] $::env(ECO_MARGIN_STRONG) "$net_name, [join $pins {, }]"]
      }
    }
  }
  utl::info FLW 1010 "[dict size $over] nets with a pin over $::env(ECO_MARGIN_SLEW) ps at SS, $swapped drivers swapped"
  legalize $block $before
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/margin_congestion_slew.rpt
  estimate_parasitics -global_routing
  margin_report "After the slew repair"
}

# Hold, with the margin for this mode
if {$mode ne "clock"} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_MARGIN_HOLD) -verbose
  legalize $block $before
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/margin_congestion_hold_$mode.rpt
  estimate_parasitics -global_routing
  margin_report "After the hold repair ($mode)"
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
utl::info FLW 1011 "$changed cells new, resized or moved in $mode"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 1012 "$unguided nets have no guides after the incremental global route."
}

write_db $::env(ECO_MARGIN_OUT)
