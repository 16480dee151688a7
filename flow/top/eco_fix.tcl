# ECO on the routed top, one mode a session: make top-eco (flow variant
# eco, from the routed layout of variant route) and make top-eco-final
# (variant final, from variant eco's layout)
#
# The top is routed in detail once (flow variant route). This stage mends
# what its input layout's own extraction still misses, changes only the
# cells and nets that need it, and hands the changed nets alone to detailed
# routing. OpenROAD holds one SDC a session, hence two sessions:
#
#   ECO_FIX_MODE=func: reads the routed layout (ECO_FIX_IN) with its
#     extraction; a leaf with a register or clock gate
#     clock pin over ECO_FIX_CLOCK_PIN_SLEW at SS is split in two, a clock
#     buffer whose input is over ECO_FIX_SLEW gets a smaller input, and the
#     driver of every pin over ECO_FIX_SLEW at SS gets the strongest
#     buffer; then hold in func; writes the nets it changed to
#     ECO_FIX_TOUCHED.
#   ECO_FIX_MODE=shift: reads that database and the same extraction; marks
#     the func session's nets as changed for an incremental global route,
#     repairs hold in shift, and ends the incremental global route. The
#     wires of the changed nets are destroyed, every other wire stays, and
#     eco_detail_route.tcl then routes the changed nets alone.
#
# Settings (environment): ECO_FIX_MODE, ECO_FIX_IN, ECO_FIX_BASE (the
# routed database that the stage starts from), ECO_FIX_SPEF,
# ECO_FIX_OUT, ECO_FIX_TOUCHED (file of changed nets), ECO_FIX_HOLD_MARGIN
# (ps), ECO_FIX_SLEW (ps at SS), ECO_FIX_CLOCK_PIN_SLEW (ps at SS),
# ECO_FIX_CLOCK_SMALL (the buffer with the smallest input), ECO_FIX_STRONG
# (the strongest buffer), ECO_FIX_STRONG_INVERTER (the strongest inverter).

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
# The net made anew under its own name, with its instance pins and its
# ports (a port goes with its net when the net is destroyed, so each is
# made again with its pins' shapes). Returns the new net.
proc renew_net {block net} {
  set name [$net getName]
  set type [$net getSigType]
  set terms [$net getITerms]
  set ports {}
  foreach bterm [$net getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $shapes]
    }
    lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $pins]
  }
  foreach term $terms {
    $term disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach term $terms {
    $term connect $net
  }
  foreach port $ports {
    lassign $port port_name io_type sig_type pins
    set bterm [odb::dbBTerm_create $net $port_name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    foreach pin $pins {
      lassign $pin status shapes
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      }
      $bpin setPlacementStatus $status
    }
  }
  return $net
}

# The ports as read, to check that the stage keeps every one
proc port_list {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    lappend ports [list [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}] \
      [llength [$bterm getBPins]]]
  }
  return [lsort $ports]
}
set ports_in [port_list $block]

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

  # The strips between the slices and the die's edge were closed on M2 to
  # M5 for routing (strips.tcl); the finished layout carries no obstruction
  # of its own, so they go here, ahead of the ECO's own routing.
  set core [$block getCoreArea]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M2 M3 M4 M5}
        && ([$box yMax] >= [$core yMax] || [$box yMin] <= [$core yMin])} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 871 "$removed strip obstructions taken out"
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
      set net [renew_net $block $net]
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
  # An inverter gets the strongest inverter instead (bist_addr[1] at
  # 341.7 ps at SS behind an INVx4 in the whole run of the first build).
  if {[regexp {^INVx([0-9]+)_} $old -> drive]} {
    regexp {^INVx([0-9]+)_} $::env(ECO_FIX_STRONG_INVERTER) -> strongest
    if {$drive >= $strongest} {
      utl::info FLW 855 "[$inst getName] is a $old, as strong as $::env(ECO_FIX_STRONG_INVERTER): $why left as it is"
      return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $::env(ECO_FIX_STRONG_INVERTER)]
    utl::info FLW 857 "[$inst getName] $old to $::env(ECO_FIX_STRONG_INVERTER): $why"
    return 1
  }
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
  # Clock nets. A leaf with a register or clock gate clock pin over
  # ECO_FIX_CLOCK_PIN_SLEW at SS is split in two (clock_leaf.tcl). A
  # buffer on a clock net whose input is over ECO_FIX_SLEW becomes
  # ECO_FIX_CLOCK_SMALL, whose input pin is 0.51 fF against the BUFx12's
  # 1.12 fF. A repeater halfway along the clock port's net was tried on an
  # earlier layout: with its new nets not yet extracted, the east side's
  # registers read about 50 ps earlier, setup at SS fell to -37.7 ps and
  # hold repair put in 75 buffers that no extraction had judged.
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
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      if {$slew > $::env(ECO_FIX_CLOCK_PIN_SLEW)} {
        lappend clock_pins [list $pin $iterm $slew]
      }
    } elseif {[string match BUF* $master] && $slew > $::env(ECO_FIX_SLEW)} {
      lappend clock_inputs [list $pin $iterm $slew]
    }
  }
  source $::env(HAKE_ROOT)/flow/top/clock_leaf.tcl
  set ::split_prefix eco_split
  set ::split_count 0
  set slow_leaves {}
  foreach entry $clock_pins {
    lassign $entry pin iterm slew
    dict set slow_leaves [[$iterm getNet] getName] [format "%s %.1f ps at SS" [get_full_name $pin] $slew]
  }
  dict for {name why} $slow_leaves {
    set drivers [split_leaf $block $name]
    foreach driver $drivers {
      dict set touched [[[$driver findITerm Y] getNet] getName] 1
    }
    dict set touched $name 1
    utl::info FLW 867 "Leaf $name split in [llength $drivers] ($why)"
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

  # Nets whose M1 or M2 wires pass over a cell that this stage placed,
  # moved or resized, judged against the routed layout that the stage
  # started from, are routed again as well, on their old guides. A net
  # without guides (on a layout that an earlier round of this stage
  # finished, only the nets that round routed keep theirs) is made anew
  # like the func session's new nets, so that the incremental global route
  # gives it guides.
  source $::env(HAKE_ROOT)/flow/top/eco_wires.tcl
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(ECO_FIX_BASE)
  set base_block [[$base_db getChip] getBlock]
  set boxes {}
  foreach inst [$block getInsts] {
    set old [$base_block findInst [$inst getName]]
    if {$old ne "NULL" && [[$old getMaster] getName] eq [[$inst getMaster] getName]
        && [$old getLocation] eq [$inst getLocation]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set over [wires_over_cells $block $boxes 100 $touched]
  set unguided 0
  foreach name $over {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      renew_net $block $net
      incr unguided
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/fix_congestion.rpt
  foreach name $over {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 870 "[llength $boxes] cells placed, moved or resized; [llength $over] other nets with wires over them routed again, $unguided of them without guides given new ones"

  # Only the changed nets keep guides, so that detailed routing routes them
  # alone (eco_detail_route.tcl). With every net guided, the router took up
  # old wires next to its markers and stopped with DRT-1231 (a pin of an
  # untouched net without an access point).
  #
  # The tree's non-default rule (double spacing on the clock nets) goes too.
  # Read back from the routed database, the router counted the clock wires
  # that it had itself laid as spacing markers against that rule: on the
  # routed slice, detailed routing again with no change at all read 205
  # markers after its first pass, every one on a clock net on M1 or M2, and
  # stopped with DRT-1231 in its third; with the rule taken off it read
  # none. Sign-off holds every net to the LEF's spacing.
  set kept 0
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    }
  }
  utl::info FLW 865 "[dict size $touched] nets to route again, $kept keep their wires, non-default rule taken off $ruled nets"
}

if {[port_list $block] ne $ports_in} {
  utl::error FLW 872 "The ports differ from those read: [llength [$block getBTerms]] against [llength $ports_in]."
}
write_db $::env(ECO_FIX_OUT)
