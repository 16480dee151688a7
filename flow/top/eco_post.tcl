# Post-route repair of the top on its extracted wires, one mode a session
#
# The whole run of the top at commit a01fd15's flow, on the routed ECO,
# missed hold at FF by 32.8 ps in shift (41 endpoints: scan_in[24..27] into
# u_slice_3, and the APB side's copies of the core's held status) and by
# 13.0 ps in func (the same four slice inputs), and slew at SS on 7 pins at
# the inputs of long-wire repeaters (worst 429.9 ps against 320). The repairs
# before detailed routing had judged these paths on the global routes, which
# put the same shift endpoints at +13.7 ps. This stage judges them on the
# routed database's own extraction instead:
#
#   ECO_POST_MODE=func: the strongest buffer at the drivers of clock pins
#     over their slew target; slew (a repeater halfway, or the strongest
#     buffer at the driver where halfway lies over a slice); then hold,
#     with the func SDC;
#   ECO_POST_MODE=shift: hold in shift, with the shift SDC;
#   ECO_POST_MODE=route: every wire is destroyed and the whole top is
#     routed globally again, with the strips between the slices and the
#     die's edge closed below M6; the pins still over a slew target on the
#     new routes' estimate get the strongest buffer at their driver, or a
#     repeater on their route, and their nets are routed again
#     incrementally (two rounds); then hold in func on that estimate. The
#     flow's detailed routing (flow variant post) then routes every net, as
#     the slice's repair of its routed database does.
#
# OpenROAD holds one SDC a session, hence a session per mode. Nets that
# neither of the first two sessions changes keep their extracted
# parasitics. The shift session reads the same SPEF, so the nets that the
# func session changed keep the extracted network of their old pins, and
# its new nets have none; nor do the nets that the resizer makes in either
# session (EST-0027). The placement's estimate, read ahead of the SPEF to
# stand in for them, stopped the resizer with EST-0104 (inconsistent
# parasitics state). The route session reads no SPEF: it has the new global
# routes' estimate alone.
#
# Settings (environment): ECO_POST_MODE, ECO_POST_IN (database read),
# ECO_POST_SPEF (its extraction), ECO_POST_OUT (database written),
# ECO_POST_HOLD_MARGIN (ps), ECO_POST_SLEW_MARGIN (percent under
# ECO_POST_SLEW_LIMIT, ps), ECO_POST_BLOCK_SLEW (ps, nets across a
# block), ECO_POST_CLOCK_SLEW (ps at SS), ECO_POST_ROUTE_SLEW (ps on the
# estimate), ECO_POST_ROUTE_HOLD (ps of hold slack a swapped driver keeps),
# ECO_POST_ROUTE_HOLD_MARGIN (ps), ECO_POST_GRT_ROUNDS, ECO_POST_REPEATER
# (the repeater cell), ECO_POST_REPEATER_STRONG (the strongest buffer).

set mode $::env(ECO_POST_MODE)
if {$mode ni {func shift route}} {
  utl::error FLW 990 "ECO_POST_MODE must be func, shift or route, not $mode."
}
set hold_margin [expr {$mode eq "route" ? 0 : $::env(ECO_POST_HOLD_MARGIN)}]
set slew_margin $::env(ECO_POST_SLEW_MARGIN)

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_POST_IN)
set block [ord::get_db_block]

# The wires go in ahead of the SDC, so that the port budgets count from the
# clock arrivals on them.
# The route session has no wires: it routes the top globally again first.
source $::env(LAYER_PARASITICS_FILE)
if {$mode ne "route"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_POST_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(HAKE_ROOT)/constraints/hake_sf_[expr {$mode eq "route" ? "func" : $mode}].sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc post_report {what} {
  utl::info FLW 991 [format "%s: %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps" $what \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
if {$mode ne "route"} {
  post_report "Before the repair ($mode)"
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

remove_fillers

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock pins (func session, the first, ahead of its hold repair, so that
# both hold repairs see it): the driver of every register or clock gate clock pin
# (CLK) whose slew at SS is over ECO_POST_CLOCK_SLEW (ps) is swapped to the
# strongest buffer. The tree's inner buffers stay as they are: with them
# the same rule swapped 51 drivers, the slices' clock feeds among them. On the layout of commit 5305ab4 the one pin that
# sign-off counted, u_match.g_entry[21].line_mask[5] (63.2 ps at TT against
# 60), read 73.0 ps at SS on the flow's extraction, behind a BUFx12 whose
# own output read 45.2 ps; nine more clock pins read 58.7 to 100.9 ps at
# SS, every one behind a BUFx12.
proc strong_driver {inst master_name why} {
  set old [[$inst getMaster] getName]
  if {$old eq $master_name} {
    utl::info FLW 986 "[$inst getName] is already $master_name: $why left as it is"
    return 0
  }
  if {![regexp {^BUFx([0-9]+)} $old -> drive]} {
    utl::info FLW 986 "[$inst getName] is a $old, not a buffer: $why left as it is"
    return 0
  }
  regexp {^BUFx([0-9]+)} $master_name -> strongest
  if {$drive >= $strongest} {
    utl::info FLW 986 "[$inst getName] is a $old, as strong as $master_name: $why left as it is"
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "No master $master_name."
  }
  $inst swapMaster $master
  utl::info FLW 984 "[$inst getName] $old to $master_name: $why"
  return 1
}
if {$mode eq "func"} {
  set clock_limit $::env(ECO_POST_CLOCK_SLEW)
  set drivers {}
  set over_pins {}
  set clock_nets 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"
        || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    incr clock_nets
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 995 "No slew for [get_full_name $pin]: $slew"
    }
    if {$slew > $clock_limit} {
      dict lappend over_pins [[$iterm getNet] getName] [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  if {$clock_nets == 0} {
    utl::error FLW 981 "No clock pins on clock nets in the database."
  }
  dict for {net_name pins} $over_pins {
    foreach term [[$block findNet $net_name] getITerms] {
      if {[$term isOutputSignal]} {
        dict lappend drivers [[$term getInst] getName] {*}$pins
      }
    }
  }
  set swapped 0
  dict for {name pins} $drivers {
    incr swapped [strong_driver [$block findInst $name] $::env(ECO_POST_REPEATER_STRONG) "clock pins [join $pins {, }]"]
  }
  utl::info FLW 983 "[dict size $drivers] clock drivers with a pin over $clock_limit ps at SS, $swapped swapped"
  post_report "After the clock drivers"
}

# Slew: a repeater halfway between the driver and each input pin whose
# slew on the extracted wires is over the limit less the margin, or, where
# halfway lies over a slice or macro, the strongest buffer at the driver.
# The resizer's own repair_design was tried here first: it judges the new
# nets on no wire at all (EST-0027, wire load models, which ASAP7 lacks),
# put a BUFx2 in front of the 344.9 ps pin wire21657/A, and the new global
# routes then read -53.7 ps of setup through it. The pins over the limit sit
# at the ends of long wires whose drivers' own slew is under 25 ps, so the
# wire, not the driver, needs mending. A first pass with repeaters only put
# 14 of its 25 halfway points over a slice, and the legalizer moved those
# 23 to 78 um, to the slice's edge next to the driver or the load, where a
# repeater leaves the wire across the slice as it was.
# The form before this one (commit 5305ab4) gave those nets wires of twice
# the width and spacing on M6 and M7: 30 M6.W.3 markers (an even multiple
# of the minimum width) and little gain (wire23397/A 422.1 to 380.5 ps).
# Of the ten pins over the limit on that layout, five sat behind BUFx3
# drivers with 130 to 155 um of M6 across a slice, and five behind BUFx12
# to BUFx16f drivers whose nets ran 155 um along M2 in the strip between
# u_slice_0's north edge and the die's (the strips are closed below M6 in
# the global route further down).
#
# Input pins of standard cells whose slew is over the threshold, by net.
# The slices' and macros' input pins carry no slew limit in their views.
proc input_pins_over {threshold} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 995 "No slew for [get_full_name $pin]: $slew"
    }
    if {$slew > $threshold} {
      dict lappend nets [[$iterm getNet] getName] [list $iterm $pin $slew]
    }
  }
  return $nets
}
proc over_block {block x y {keep 0}} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - $keep && $x <= [$box xMax] + $keep
          && $y >= [$box yMin] - $keep && $y <= [$box yMax] + $keep} {
        return 1
      }
    }
  }
  return 0
}
proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeaters {}
if {$mode eq "func"} {
  set limit $::env(ECO_POST_SLEW_LIMIT)
  set threshold [expr {$limit * (100.0 - $slew_margin) / 100.0}]
  # Nets whose halfway point lies over a block are taken at a lower slew
  # (ECO_POST_BLOCK_SLEW, ps): the new global route may move them off M6,
  # and the BUFx3 drivers that the placement's repair left on 150 um runs
  # across a slice read 260 ps on the global routes' estimate where sign-off
  # read 330 ps on the routed wires.
  set block_slew $::env(ECO_POST_BLOCK_SLEW)
  set over [input_pins_over [expr {min($threshold, $block_slew)}]]
  set count 0
  set strong 0
  set pin_count 0
  dict for {net_name loads} $over {
    set net [$block findNet $net_name]
    set high [lmap load $loads {if {[lindex $load 2] > $threshold} {set load} else continue}]
    set driver ""
    set driver_inst ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        set driver_inst [$term getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set driver $bterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 996 "No driver on $net_name."
    }
    # one repeater a net, halfway between the driver and the middle of the
    # loads over the threshold, which it drives
    lassign [term_center $driver] dx dy
    set lx 0.0
    set ly 0.0
    set pins {}
    set names {}
    foreach load $loads {
      lassign $load iterm pin slew
      lassign [term_center $iterm] x y
      set lx [expr {$lx + $x / [llength $loads]}]
      set ly [expr {$ly + $y / [llength $loads]}]
      lappend pins $pin
      lappend names [format "%s (%.1f ps)" [get_full_name $pin] $slew]
    }
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    set span [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
    set why [format "%s, %.1f um from its driver to %s" $net_name $span [join $names ", "]]
    if {![over_block $block [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]} {
      if {[llength $high] == 0} {
        continue
      }
      # the repeater goes halfway to the loads over the threshold alone
      set lx 0.0
      set ly 0.0
      set pins {}
      set names {}
      foreach load $high {
        lassign $load iterm pin slew
        lassign [term_center $iterm] x y
        set lx [expr {$lx + $x / [llength $high]}]
        set ly [expr {$ly + $y / [llength $high]}]
        lappend pins $pin
        lappend names [format "%s (%.1f ps)" [get_full_name $pin] $slew]
      }
      set x [expr {($dx + $lx) / 2.0 / $dbu}]
      set y [expr {($dy + $ly) / 2.0 / $dbu}]
      set span [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
      set why [format "%s, %.1f um from its driver to %s" $net_name $span [join $names ", "]]
    }
    if {[over_block $block [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]} {
      # halfway over a block: the strongest buffer drives the whole net,
      # either the driver itself swapped or a new one beside it
      if {$driver_inst ne "" && [regexp {^BUFx} [[$driver_inst getMaster] getName]]} {
        incr strong [strong_driver $driver_inst $::env(ECO_POST_REPEATER_STRONG) "$why, halfway over a block"]
      } else {
        set name [format "post_drive_%d" $count]
        insert_buffer -buffer_cell $::env(ECO_POST_REPEATER_STRONG) -net $net_name \
          -location [list [expr {$dx / $dbu}] [expr {$dy / $dbu}]] -buffer_name $name -net_name ${name}_net
        utl::info FLW 987 "$name beside the driver: $why, halfway over a block"
        incr strong
        incr count
      }
    } else {
      set name [format "post_slew_%d" $count]
      insert_buffer -buffer_cell $::env(ECO_POST_REPEATER) -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      utl::info FLW 997 [format "%s at %.1f %.1f for %s" $name $x $y $why]
      set repeater [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms]
      foreach term $repeater {
        if {[$term isOutputSignal]} {
          lappend repeaters [list [$term getInst] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $net_name]
        }
      }
      incr count
    }
    incr pin_count [llength $loads]
  }
  utl::info FLW 998 [format "%d input pins over %.1f ps (%.1f ps across a block) at SS on %d nets: %d repeaters or new drivers, %d strongest drivers at nets over a block" \
    $pin_count $threshold $block_slew [dict size $over] $count $strong]
  post_report "After the repeaters"
}

if {$mode ne "route"} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  post_report "After the hold repair ($mode)"
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# Only new and changed cells move: the rest are locked while legalizing.
proc legalize {block before mode} {
  set fixed {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 992 "$changed cells new or changed in $mode"
}
if {$mode ne "route"} {
  legalize $block $before $mode
}

# A repeater that the legalizer moved more than 10 um from halfway (no free
# row there) goes again, and the strongest buffer drives its net instead.
if {$mode eq "func"} {
  set again 0
  foreach entry $repeaters {
    lassign $entry repeater x y net_name
    lassign [$repeater getLocation] rx ry
    set moved [expr {(abs($rx - $x) + abs($ry - $y)) / double($dbu)}]
    if {$moved <= 10.0} {
      continue
    }
    set in_net [[$repeater findITerm A] getNet]
    set out_net [[$repeater findITerm Y] getNet]
    foreach term [$out_net getITerms] {
      if {$term ne [$repeater findITerm Y]} {
        $term disconnect
        $term connect $in_net
      }
    }
    utl::info FLW 989 [format "%s moved %.1f um by the legalizer: taken out" [$repeater getName] $moved]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out_net
    set driver ""
    foreach term [$in_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne ""} {
      incr again [strong_driver $driver $::env(ECO_POST_REPEATER_STRONG) "[$in_net getName], its repeater taken out"]
    } else {
      utl::info FLW 986 "[$in_net getName] is driven by a port: left as it is"
    }
  }
  if {$again > 0} {
    legalize $block $before $mode
  }
}

if {$mode eq "route"} {
  # Every wire is destroyed and the top routed globally again as in the flow
  # (pre_grt.tcl and the flow's global_route.tcl); the flow's detailed routing
  # then routes every net. On the routed slice, rerouting only the nets at
  # changed cells ended the router's first pass with 800,511 markers.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 993 "$destroyed wires destroyed"
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.10
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # The strips between a slice's north or south edge and the die's edge
  # (2.3 um and 2.2 um) are closed on M2 to M5 by routing obstructions,
  # which the detailed router keeps to as well (a region adjustment of the
  # global router's capacity to none was tried first and left the nets on
  # M2 in the strip, with no message): on the layout of commit
  # 5305ab4 five nets from u_slice_1's side ran 155 um along M2 in the
  # strip above u_slice_0 and reached 321 to 442 ps of slew at SS, where
  # M6 across the slice was free (2,033 tracks over its height).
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
        utl::info FLW 982 "[$inst getName]: strip $region closed on M2 to M5"
      }
    }
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/post_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 994 "$unguided nets have no guides after global routing."
  }

  # The new global routes' estimate, for the record only: on the ECO of
  # commit a01fd15 it read shift hold 46.5 ps better than the routed wires.
  estimate_parasitics -global_routing
  post_report "On the new global routes ($mode)"
  report_check_types -max_slew -max_capacitance -violators -digits 1

  # Slew on the new global routes: the routes that cross no slice but run
  # round one through the channels take a repeater at the point of their
  # route, in the core and off the slices and macros, that best halves the distance from
  # the driver to the loads over the threshold; the nets are then routed
  # again incrementally. The point is the middle of one of the net's own
  # route guides, so the repeater stands on the route, in a channel.
  proc route_point {block net dx dy lx ly} {
    set best ""
    set best_cost 0
    set core [$block getCoreArea]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      # off the rows (the strips outside the core, and the 0.16 um between
      # a slice's edge and the core's) the legalizer moved two such
      # repeaters 78 um, to the slice's edge: the point keeps a row's
      # height (0.27 um) and more from both
      set keep [expr {0.5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
      if {$x < [$core xMin] + $keep || $x > [$core xMax] - $keep
          || $y < [$core yMin] + $keep || $y > [$core yMax] - $keep
          || [over_block $block $x $y $keep]} {
        continue
      }
      set cost [expr {max(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
    return $best
  }
  # Hold in func on the new routes' estimate, ahead of the slew rounds:
  # with the func session first, the whole top routed again read -5.3 ps
  # where the extracted wires had read +15.1 ps after that session's
  # repair. After a round that had swapped drivers, this repair stopped
  # with EST-0104 (inconsistent parasitics state); the rounds swap only
  # drivers with 80 ps of hold slack or more, and repeaters add delay.
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_POST_ROUTE_HOLD_MARGIN) -verbose
  legalize $block $before "$mode, hold"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/post_congestion_hold.rpt
  estimate_parasitics -global_routing
  post_report "On the global routes after the hold repair ($mode)"
  set route_slew $::env(ECO_POST_ROUTE_SLEW)
  set hold_floor $::env(ECO_POST_ROUTE_HOLD)
  # The legalizer is set up here, with every cell locked: without it
  # insert_buffer stopped the session in dpl::Opendp::pointOffMacro
  # (signal 8).
  legalize $block $before "$mode, before its repairs"
  for {set round 1} {$round <= $::env(ECO_POST_GRT_ROUNDS)} {incr round} {
    set over [input_pins_over $route_slew]
    if {[dict size $over] == 0} {
      break
    }
    set placed {}
    set swapped 0
    set actions {}
    dict for {net_name loads} $over {
      set net [$block findNet $net_name]
      set driver ""
      set driver_inst ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
          set driver_inst [$term getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {$driver eq ""} {
          set driver $bterm
        }
      }
      if {$driver eq ""} {
        utl::error FLW 996 "No driver on $net_name."
      }
      lassign [term_center $driver] dx dy
      set lx 0.0
      set ly 0.0
      set pins {}
      set names {}
      foreach load $loads {
        lassign $load iterm pin slew
        lassign [term_center $iterm] x y
        set lx [expr {$lx + $x / [llength $loads]}]
        set ly [expr {$ly + $y / [llength $loads]}]
        lappend pins $pin
        lappend names [format "%s (%.1f ps)" [get_full_name $pin] $slew]
      }
      set why [format "%s, %.1f um from its driver to %s" $net_name \
        [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}] [join $names ", "]]
      # a buffer weaker than the strongest is swapped, where the hold slack
      # through it leaves room on this estimate, which read hold 46.5 ps
      # better than the routed wires on the ECO of commit a01fd15
      if {$driver_inst ne "" && [regexp {^BUFx([0-9]+)} [[$driver_inst getMaster] getName] -> drive]
          && $drive < 16} {
        set out [get_pins -of_objects [get_nets -of_objects [lindex $loads 0 1]] -filter "direction == output"]
        set hold [get_property $out slack_min]
        if {[string is double -strict $hold] && $hold > $hold_floor} {
          lappend actions [list swap $driver_inst [format "%s, hold slack %.1f ps" $why $hold]]
          continue
        }
        utl::info FLW 976 [format "%s: hold slack %s ps at its driver, under %s: a repeater instead" $net_name $hold $hold_floor]
      }
      set point [route_point $block $net $dx $dy $lx $ly]
      if {$point eq ""} {
        utl::info FLW 980 "$why: no point of its route off the blocks, left as it is"
        continue
      }
      lappend actions [list repeater $pins $point $why]
    }
    # A round with nothing to change ends the rounds: after an empty round
    # the hold repair below stopped with EST-0104.
    if {[llength $actions] == 0} {
      break
    }
    global_route -start_incremental
    # The changes go in only once every net is judged, the repeaters
    # first: a timing query between them stopped the session with EST-0104
    # (inconsistent parasitics state) once a driver had been swapped.
    foreach action $actions {
      if {[lindex $action 0] eq "swap"} {
        continue
      }
      lassign $action kind pins point why
      lassign $point x y
      set name [format "post_route_%d_%d" $round [dict size $placed]]
      insert_buffer -buffer_cell $::env(ECO_POST_REPEATER) -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
      foreach term [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$term isOutputSignal]} {
          dict set placed [[$term getInst] getName] [list [expr {round($x)}] [expr {round($y)}]]
        }
      }
      utl::info FLW 979 [format "%s at %.1f %.1f on the route of %s" $name [expr {$x / $dbu}] [expr {$y / $dbu}] $why]
    }
    foreach action $actions {
      if {[lindex $action 0] eq "swap"} {
        lassign $action kind driver_inst why
        incr swapped [strong_driver $driver_inst $::env(ECO_POST_REPEATER_STRONG) $why]
      }
    }
    legalize $block $before "$mode, route round $round"
    dict for {name point} $placed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 977 "Repeater $name not found after legalizing."
      }
      lassign [$inst getLocation] rx ry
      utl::info FLW 978 [format "%s moved %.1f um by the legalizer" $name \
        [expr {(abs($rx - [lindex $point 0]) + abs($ry - [lindex $point 1])) / double($dbu)}]]
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/post_congestion_$round.rpt
    estimate_parasitics -global_routing
    post_report "On the global routes after route round $round ($mode)"
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1

  report_check_types -max_slew -max_capacitance -violators -digits 1
}

write_db $::env(ECO_POST_OUT)
