# Route ECO in the flow's mode: clock leaf splits, slew and hold repair, then global routing again

set eco_db $::env(ECO_SHIFT_DB)
set eco_spef $::env(ECO_BASE_SPEF)
set eco_sdc $::env(SDC_FILE)
source $::env(HAKE_ROOT)/flow/top/eco_load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The routed top as the flow left it, to find what this ECO changed
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]

remove_fillers

# Leaf splits
# Leaves behind the match table's entry gates span up to 120 um, and their
# far registers saw 90 ps of clock slew at TT against the 60 ps limit.
# Slew at SS runs about 8 % over TT, so a leaf whose worst register sees
# more than 55 ps at SS is split. The east strip's port registers, at the
# far end of the tree, sat 62 ps after the port registers' mean at FF
# against 58.8 ps, so their leaves are split too, which makes them earlier.
# A split copies the leaf buffer, with the same input, halves the registers
# along the longer side of their box, and puts each buffer at the middle of
# its half. The flow's leaf buffer stood up to 50 um from all of its
# registers.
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
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$::split_count]
    set copy_net [odb::dbNet_create $block clknet_split_$::split_count]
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

# Leaves whose worst register sees more than 55 ps at SS
proc slow_leaves {} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 55.0} {
      set term [sta::sta_to_db_pin $pin]
      dict set leaves [[$term getNet] getName] 1
    }
  }
  return [dict keys $leaves]
}

# Legalizing with every cell but the named ones locked
proc legalize {block movable} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Port registers: the registers that start or end a path at a data port
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(clk|pclk|scan_clk|rst_n|presetn|test_mode|scan_en)$} [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      dict set port_registers [get_full_name [get_property $path endpoint]] 1
    }
  } else {
    set paths [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1000]
    foreach path $paths {
      dict set port_registers [get_full_name [get_property $path startpoint]] 1
    }
  }
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set inst [lindex [split $name /] 0]
  set pin [get_pins -quiet $inst/CLK]
  if {$pin ne ""} {
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $early] && abs($early) < 1e6} {
      lappend port_clock_pins [list $pin $early]
    }
  }
}
set total 0.0
foreach entry $port_clock_pins {
  set total [expr {$total + [lindex $entry 1]}]
}
set port_mean [expr {$total / max(1, [llength $port_clock_pins])}]
set late_leaves {}
foreach entry $port_clock_pins {
  lassign $entry pin early
  if {$early > $port_mean + 40.0} {
    dict set late_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] 1
  }
}
utl::info FLW 974 [format "%d port registers, mean clock arrival %.1f ps at FF; leaves to split: %d for slew, %d for late port registers" \
  [llength $port_clock_pins] $port_mean [llength [slow_leaves]] [dict size $late_leaves]]

set ::split_count 0
foreach name [lsort -unique [concat [slow_leaves] [dict keys $late_leaves]]] {
  split_leaf $block $name
}
utl::info FLW 976 "$::split_count clock leaves split"

# Slew, then hold with a margin for the gap between this extraction and
# sign-off's. The resizer does not take the SPEF for the nets it changes
# (EST-0027, it falls back to wire load models), and the wires are all routed
# again below, so slew is judged again on the new global routes. Repairing
# slew on the placement's estimate instead left 35 pins over the limit on
# those routes, against 15 here.
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -hold -hold_margin 20 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Only new and changed cells move: the rest are locked while legalizing.
set movable {}
foreach inst [$block getInsts] {
  set old [$base_block findInst [$inst getName]]
  if {$old eq "NULL" || [[$old getMaster] getName] ne [[$inst getMaster] getName]
      || [$old getLocation] ne [$inst getLocation]} {
    dict set movable [$inst getName] 1
  }
}
legalize $block $movable

# Every signal net is routed again, globally and then in detail. The
# incremental global router, started on the routed top, sent some changed
# nets round half the die (a 108 um repeater net over 200 um by 140 um of
# guides, -1,161 ps of setup on the estimate). With the other wires kept,
# the detailed router took 2.4 times as long per stretch of its first pass
# as the first build's router from scratch, and with their guides dropped
# as well it was no faster.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Global routing as in the flow (pre_grt.tcl and the flow's global_route.tcl)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Leaves still over 55 ps at SS on the new global routes are split again.
# On the first such routes two leaves of 14 registers, under 55 ps on the
# first routing, came out at 62.6 ps at TT.
global_route -start_incremental
set again [slow_leaves]
set movable {}
foreach name $again {
  foreach inst [split_leaf $block $name] {
    dict set movable [$inst getName] 1
  }
}
legalize $block $movable
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_split.rpt
estimate_parasitics -global_routing
utl::info FLW 981 [format "%d leaves split again; %d leaves still over 55 ps at SS, %d slew violations" \
  [llength $again] [llength [slow_leaves]] [sta::max_slew_violation_count]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 980 "$unguided nets have no guides after global routing."
}

write_db $::env(ECO_GRT_DB)
