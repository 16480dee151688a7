# Last repair of the top on its routed database (make top-fix, flow
# variant fix), two sessions, one mode each (OpenROAD holds one SDC a
# session):
#
#   ECO_FIX_MODE=func: reads the finished layout of flow variant post
#     (6_final.odb) with its extraction (6_final.spef); takes out the clock
#     delay buffers named in ECO_FIX_CLOCK_REMOVE; swaps the driver of every
#     pin whose slew at SS is over ECO_FIX_SLEW to the strongest buffer;
#     repairs hold in func; legalizes the new and changed cells with every
#     other cell locked; writes the nets that it changed to ECO_FIX_TOUCHED.
#   ECO_FIX_MODE=shift: reads that database and the same extraction; starts
#     an incremental global route, marks the func session's nets as changed,
#     repairs hold in shift, legalizes, ends the incremental global route
#     and destroys every wire, keeping the guides. Its database is flow
#     variant fix's 5_1_grt.odb, which the flow's detailed routing then
#     routes whole.
#
# The reasons, from the whole run of flow variant post (commit ef82883's
# records, runs/hake_sf_signoff.txt):
#   - clk port skew 66.8 ps at TT and 67.5 ps at FF against 58.8 ps. The
#     port registers of the east side (u_east, on the tree behind the clone
#     of the clock mux) read about 50 ps after those of the west side: the
#     clock reaches the clone through three delay buffers
#     (delaybuf_17..19_clk) and the east registers' tree through two more
#     (delaybuf_2_clk, delaybuf_3_clk). On that layout, with delaybuf_19_clk
#     and delaybuf_3_clk taken out in a trial session (the nets joined, no
#     new wires), the east registers read 14 to 26 ps earlier and the port
#     registers' latest came within 44.2 ps of the mean at FF, 37.5 at TT
#     and 31.9 at SS; hold at FF went from 6.1 to 10.2 ps in func and shift
#     stayed as it was; flat timing's hold at FF in func went from -4.4 to
#     +10.3 ps (u_east.cpl_victim[1], from u_slice_1), setup at SS stayed at
#     13.6 ps.
#   - shift hold at FF -5.2 ps (scan_in[17] to u_slice_1/scan_in[1]): the
#     post-route repair's route session repaired hold in func only after its
#     new global route. The flow's extraction of that layout reads this
#     path as sign-off does (-5.2 ps), so the repair here uses it.
#   - slew at SS over 320 ps at place12007/Y (337.5 ps, a BUFx3 driving
#     lk_tag[7] into u_slice_2).
#
# Settings (environment): ECO_FIX_MODE, ECO_FIX_IN, ECO_FIX_SPEF,
# ECO_FIX_OUT, ECO_FIX_TOUCHED (file of changed nets), ECO_FIX_HOLD_MARGIN
# (ps), ECO_FIX_SLEW (ps at SS), ECO_FIX_CLOCK_PIN_SLEW (ps at SS),
# ECO_FIX_CLOCK_REMOVE (instance names), ECO_FIX_CLOCK_BUFFER (the tree's
# buffer), ECO_FIX_CLOCK_SMALL (the buffer with the smallest input),
# ECO_FIX_STRONG (the strongest buffer).

set mode $::env(ECO_FIX_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 850 "ECO_FIX_MODE must be func or shift, not $mode."
}

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_FIX_IN)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
# The wires go in ahead of the SDC, so that the port budgets count from the
# clock arrivals on them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_FIX_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HAKE_ROOT)/constraints/hake_sf_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc fix_report {what} {
  utl::info FLW 851 [format "%s: %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps" $what \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
fix_report "Before the repair ($mode)"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

if {$mode eq "shift"} {
  # The layers and adjustments of the flow's global route (pre_grt.tcl)
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.10
  global_route -start_incremental
}

if {$mode eq "func"} {
  remove_fillers
}

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}

if {$mode eq "shift"} {
  # The func session's nets: each is disconnected from one of its pins and
  # connected again, so that the incremental global route takes it as changed.
  set source [open $::env(ECO_FIX_TOUCHED)]
  set names [split [string trim [read $source]] "\n"]
  close $source
  if {[llength $names] == 0} {
    utl::error FLW 852 "No nets in $::env(ECO_FIX_TOUCHED)."
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 853 "Net $name of the func session is not in the database."
    }
    set terms [$net getITerms]
    if {[llength $terms] == 0} {
      utl::error FLW 854 "Net $name has no instance pin."
    }
    if {[llength [$net getGuides]] == 0} {
      # A net that the func session made has no guides, and the
      # incremental global route leaves it out unless it is made anew here.
      set type [$net getSigType]
      foreach term $terms {
        $term disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach term $terms {
        $term connect $net
      }
    } else {
      set term [lindex $terms 0]
      $term disconnect
      $term connect $net
    }
    dict set touched $name 1
  }
}

proc strong_driver {inst master_name why} {
  set old [[$inst getMaster] getName]
  if {$old eq $master_name} {
    utl::info FLW 855 "[$inst getName] is already $master_name: $why left as it is"
    return 0
  }
  if {![regexp {^BUFx([0-9]+)} $old -> drive]} {
    utl::info FLW 855 "[$inst getName] is a $old, not a buffer: $why left as it is"
    return 0
  }
  regexp {^BUFx([0-9]+)} $master_name -> strongest
  if {$drive >= $strongest} {
    utl::info FLW 855 "[$inst getName] is a $old, as strong as $master_name: $why left as it is"
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 856 "No master $master_name."
  }
  $inst swapMaster $master
  utl::info FLW 857 "[$inst getName] $old to $master_name: $why"
  return 1
}

if {$mode eq "func"} {
  # Clock delay buffers taken out: each must be a buffer between two clock
  # nets, its loads go onto its input net.
  foreach name $::env(ECO_FIX_CLOCK_REMOVE) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 858 "Clock buffer $name is not in the database."
    }
    set master [[$inst getMaster] getName]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {![regexp {^BUFx} $master] || $in_net eq "NULL" || $out_net eq "NULL"
        || [$in_net getSigType] ne "CLOCK" || [$out_net getSigType] ne "CLOCK"} {
      utl::error FLW 859 "$name ($master) is not a buffer between two clock nets."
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
    utl::info FLW 860 "$name ($master) taken out: [$in_net getName] now drives [join [lmap term $loads {$term getName}] {, }]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set touched [$in_net getName] 1
  }
  fix_report "After the clock buffers"

  # Clock nets. A register clock pin over ECO_FIX_CLOCK_PIN_SLEW at SS gets
  # a tree buffer of its own beside it; every such pin was already behind a
  # BUFx16f leaf driver at the end of a long wire. A buffer on a clock net
  # whose input is over ECO_FIX_SLEW (delaybuf_17_clk, at the end of the
  # clock port's 210 um net) becomes ECO_FIX_CLOCK_SMALL, whose input pin
  # is 0.51 fF against the BUFx12's 1.12 fF. A repeater halfway along that
  # net was tried first: with its new nets not yet extracted, the east
  # side's registers read about 50 ps earlier, setup at SS fell to -37.7 ps
  # and hold repair put in 75 buffers, none of which could be judged before
  # another extraction.
  set clock_pins {}
  set clock_inputs {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 866 "No slew for [get_full_name $pin]: $slew"
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      if {$slew > $::env(ECO_FIX_CLOCK_PIN_SLEW)} {
        lappend clock_pins [list $pin $iterm $slew]
      }
    } elseif {[string match BUF* $master] && $slew > $::env(ECO_FIX_SLEW)} {
      lappend clock_inputs [list $pin $iterm $slew]
    }
  }
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach entry $clock_pins {
    lassign $entry pin iterm slew
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name fix_clock_$count
    insert_buffer -buffer_cell $::env(ECO_FIX_CLOCK_BUFFER) -load_pins [list $pin] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    dict set touched [$net getName] 1
    utl::info FLW 867 [format "%s for %s (%.1f ps at SS) on %s" $name [get_full_name $pin] $slew [$net getName]]
    incr count
  }
  set small [[ord::get_db] findMaster $::env(ECO_FIX_CLOCK_SMALL)]
  if {$small eq "NULL"} {
    utl::error FLW 869 "No master $::env(ECO_FIX_CLOCK_SMALL)."
  }
  foreach entry $clock_inputs {
    lassign $entry pin iterm slew
    set inst [$iterm getInst]
    set old [[$inst getMaster] getName]
    $inst swapMaster $small
    utl::info FLW 868 [format "%s %s to %s: input %.1f ps at SS on %s" [$inst getName] $old \
      $::env(ECO_FIX_CLOCK_SMALL) $slew [[$iterm getNet] getName]]
  }
  fix_report "After the clock pins"

  # Slew: every pin of a standard cell on a signal net (the slices' and
  # macros' pins carry no limit in their views) whose slew at SS is over
  # ECO_FIX_SLEW; its net's driver, if a buffer weaker than the strongest,
  # is swapped.
  set threshold $::env(ECO_FIX_SLEW)
  set over {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 861 "No slew for [get_full_name $pin]: $slew"
    }
    if {$slew > $threshold} {
      dict lappend over [[$iterm getNet] getName] [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set swapped 0
  dict for {net_name pins} $over {
    set driver ""
    foreach term [[$block findNet $net_name] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      utl::info FLW 862 "$net_name has no cell driver: [join $pins {, }] left as it is"
      continue
    }
    incr swapped [strong_driver $driver $::env(ECO_FIX_STRONG) "$net_name, [join $pins {, }]"]
  }
  utl::info FLW 863 "[dict size $over] nets with a pin over $threshold ps at SS, $swapped drivers swapped"
  fix_report "After the slew repair"
}

repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN) -verbose
fix_report "After the hold repair ($mode)"

# Only new and changed cells move: the rest are locked while legalizing.
set fixed {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    lappend changed $name
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# Every net of a new, changed or moved cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 864 "[llength $changed] cells new or changed, [dict size $touched] nets changed in $mode"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

if {$mode eq "func"} {
  set sink [open $::env(ECO_FIX_TOUCHED) w]
  puts $sink [join [dict keys $touched] "\n"]
  close $sink
} else {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/fix_congestion.rpt

  # Every other wire goes too; the guides stay. With the old wires kept,
  # detailed routing read 877 violations after its first pass and 765 after
  # the second, and stopped twice with DRT-1231 (an SE pin of an untouched
  # scan flop without an access point, once in the first pass and once in
  # the third) when it tore up old wires next to those violations.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 865 "$destroyed wires destroyed, guides kept"
}

write_db $::env(ECO_FIX_OUT)
