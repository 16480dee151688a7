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
#   ECO_POST_MODE=shift: hold in shift, with the shift SDC;
#   ECO_POST_MODE=func: slew (a repeater halfway, or a wire of twice the
#     width and spacing on M6 and M7 where halfway lies over a slice), then hold, with
#     the func SDC; then every wire is destroyed and the whole top is routed globally
#     again, so that the flow's detailed routing (flow variant post) routes
#     every net, as the slice's repair of its routed database does.
#
# OpenROAD holds one SDC a session, hence a session per mode. Nets that
# neither session changes keep their extracted parasitics. The func session
# reads the same SPEF, so the nets that the shift session changed keep the
# extracted network of their old pins, and its new nets have none; nor do
# the nets that the resizer makes in either session (EST-0027). The
# placement's estimate, read ahead of the SPEF to stand in for them, stopped
# the resizer with EST-0104 (inconsistent parasitics state).
#
# Settings (environment): ECO_POST_MODE, ECO_POST_IN (database read),
# ECO_POST_SPEF (its extraction), ECO_POST_OUT (database written),
# ECO_POST_HOLD_MARGIN (ps), ECO_POST_SLEW_MARGIN (percent under
# ECO_POST_SLEW_LIMIT, ps), ECO_POST_REPEATER (the repeater cell).

set mode $::env(ECO_POST_MODE)
if {$mode ni {shift func}} {
  utl::error FLW 990 "ECO_POST_MODE must be shift or func, not $mode."
}
set hold_margin $::env(ECO_POST_HOLD_MARGIN)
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
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_POST_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HAKE_ROOT)/constraints/hake_sf_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc post_report {what} {
  utl::info FLW 991 [format "%s: %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps" $what \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
post_report "Before the repair ($mode)"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

remove_fillers

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew: a repeater halfway between the driver and each input pin whose
# slew on the extracted wires is over the limit less the margin, or, where
# halfway lies over a slice or macro, a wire of twice the width and spacing
# on M6 and M7.
# The resizer's own repair_design was tried here first: it judges the new
# nets on no wire at all (EST-0027, wire load models, which ASAP7 lacks),
# put a BUFx2 in front of the 344.9 ps pin wire21657/A, and the new global
# routes then read -53.7 ps of setup through it. The pins over the limit sit
# at the ends of long wires whose drivers' own slew is under 25 ps, so the
# wire, not the driver, needs mending. A first pass with repeaters only put
# 14 of its 25 halfway points over a slice, and the legalizer moved those
# 23 to 78 um, to the slice's edge next to the driver or the load, where a
# repeater leaves the wire across the slice as it was.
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
proc over_block {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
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
if {$mode eq "func"} {
  set limit $::env(ECO_POST_SLEW_LIMIT)
  set threshold [expr {$limit * (100.0 - $slew_margin) / 100.0}]
  set over [input_pins_over $threshold]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set wide 0
  set repeaters {}
  set pin_count 0
  # Twice the width and spacing on M6 and M7 only, which carry the runs
  # over the slices. With both on every layer the detailed router stalled
  # at 45 violations (passes 4 to 6: 71, 45, 45), where the same layout
  # without the wide nets had ended at one.
  set rules {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend rules $layer [expr {$layer in {M6 M7} ? "*2" : "*1"}]
  }
  create_ndr -name post_wide -width $rules -spacing $rules
  dict for {net_name loads} $over {
    set net [$block findNet $net_name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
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
    if {[over_block $block [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]} {
      assign_ndr -ndr post_wide -net $net_name
      utl::info FLW 999 [format "%s, %.1f um from its driver to %s, halfway over a block: twice the width and spacing" \
        $net_name $span [join $names ", "]]
      incr wide
    } else {
      set name [format "post_slew_%d" $count]
      insert_buffer -buffer_cell $::env(ECO_POST_REPEATER) -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      utl::info FLW 997 [format "%s at %.1f %.1f, %.1f um from the driver of %s, for %s" $name $x $y \
        $span $net_name [join $names ", "]]
      set repeater [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms]
      foreach term $repeater {
        if {[$term isOutputSignal]} {
          lappend repeaters [list [$term getInst] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
      }
      incr count
    }
    incr pin_count [llength $loads]
  }
  utl::info FLW 998 [format "%d input pins over %.1f ps at SS, %d repeaters, %d nets widened" $pin_count $threshold $count $wide]
  post_report "After the repeaters"
}

repair_timing -hold -hold_margin $hold_margin -verbose
post_report "After the hold repair ($mode)"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Only new and changed cells move: the rest are locked while legalizing.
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

# A repeater that the legalizer moved more than 10 um from halfway (no free
# row there) goes again, and its net is widened instead.
if {$mode eq "func"} {
  foreach entry $repeaters {
    lassign $entry repeater x y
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
    utl::info FLW 989 [format "%s moved %.1f um by the legalizer: taken out, and %s widened" \
      [$repeater getName] $moved [$in_net getName]]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out_net
    assign_ndr -ndr post_wide -net [$in_net getName]
  }
}

if {$mode eq "func"} {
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
}

write_db $::env(ECO_POST_OUT)
