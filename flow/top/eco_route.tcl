# Route ECO in the flow's mode: clock leaf splits, slew and hold repair, then global routing again

set eco_db $::env(ECO_SHIFT_DB)
set eco_spef ""
if {[info exists ::env(ECO_BASE_SPEF)]} {
  set eco_spef $::env(ECO_BASE_SPEF)
}
set eco_sdc $::env(SDC_FILE)
# the shift stage's new nets have no global routes yet
set eco_estimate placement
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
set ::split_prefix split
source $::env(HAKE_ROOT)/flow/top/clock_leaf.tcl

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
# Port skew is judged per clock, so only the core clock's registers count.
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet [lindex [split $name /] 0]/CLK]
  if {$pin ne "" && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend port_clock_pins $pin
  }
}

# Mean arrival of the port registers, the register farthest from it and
# the count more than 58.8 ps from it (arrival_min_rise for FF,
# arrival_max_rise for SS)
proc port_spread {pins property} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $pin $arrival]
    }
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / max(1, [llength $arrivals])}]
  set worst ""
  set distance 0.0
  set over 0
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {abs($arrival - $mean) > 58.8} {
      incr over
    }
    if {abs($arrival - $mean) >= $distance} {
      set distance [expr {abs($arrival - $mean)}]
      set worst [get_full_name $pin]
    }
  }
  return [list $mean $distance $worst $over [llength $arrivals] $arrivals]
}

proc report_port_spread {pins when} {
  foreach property {arrival_max_rise arrival_min_rise} corner {SS FF} {
    lassign [port_spread $pins $property] mean distance worst over count
    utl::info FLW 977 [format "%s: %d port registers at %s, mean %.1f ps, farthest %s by %.1f ps, %d over 58.8 ps" \
      $when $count $corner $mean $worst $distance $over]
  }
}
report_port_spread $port_clock_pins "Before the ECO"

lassign [port_spread $port_clock_pins arrival_min_rise] port_mean
set late_leaves {}
foreach entry [lindex [port_spread $port_clock_pins arrival_min_rise] 5] {
  lassign $entry pin early
  if {$early > $port_mean + 20.0} {
    dict set late_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] 1
  }
}
utl::info FLW 974 [format "%d port registers, mean clock arrival %.1f ps at FF; leaves to split for slew: %d; leaves of late port registers: %d" \
  [llength $port_clock_pins] $port_mean [llength [slow_leaves]] [dict size $late_leaves]]

# The east strip's port registers sit at the far end of the tree. On the
# routed ECO of commit 1282e3f they arrived 66 ps after the port registers'
# mean at TT and FF against 58.8 ps, and splitting their leaves had not
# moved them, since the delay lies above the leaf. Their leaf buffer or
# clock gate is fed one level up instead, from the input of the buffer that
# drove it, which takes out one stage of about 30 ps. The estimate here
# put them 20 ps or more nearer the mean than the extracted wires of that
# build did, so every leaf of a register more than 20 ps late is lifted.
# A buffer left with no load goes.
proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return ""
}

eco_edit_start

# The core reset's register (top_rst_n) drives the reset of every top
# register and, through the match entries' gate enables, the enable pins of
# their clock gates, which the tree clocks about 250 ps before the
# registers. On the global routes of the commit that adds this step, with
# the register clocked at a leaf like any other, that gate check missed
# setup by 63 ps at SS (a reset tree of 800 ps from the die's west edge).
# Its clock pin is fed two levels up its tree instead, from the net that
# feeds its leaf's parent, which takes out about 150 ps; hold repair below
# pads its scan links, and its data paths have the reset tree's delay.
proc lift_register_clock {block name levels} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1042 "No register $name to clock higher up its tree."
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [leaf_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 1043 "$name: level $level of its clock is not driven by a buffer; clocked $level levels up."
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $net
  utl::info FLW 1044 "$name clocked from [$net getName]"
}
lift_register_clock $block {top_rst_n$_DFF_P_} 2

set lifted 0
foreach name [dict keys $late_leaves] {
  set driver [leaf_driver [$block findNet $name]]
  if {$driver eq ""} {
    continue
  }
  set leaf [$driver getInst]
  set input [clock_input $leaf]
  if {$input eq ""} {
    continue
  }
  set feed [$input getNet]
  set parent_output [leaf_driver $feed]
  if {$parent_output eq "" || ![string match BUF* [[[$parent_output getInst] getMaster] getName]]} {
    utl::warn FLW 978 "Leaf $name is not fed by a buffer and keeps its place in the tree."
    continue
  }
  set parent [$parent_output getInst]
  # Lifted, the leaf takes the parent's driver. Under a clock gate that is
  # the gate's ICGx1: on the build of the commit that adds this test, a
  # match entry's leaf lifted onto its gate, split twice there, gave the
  # gate five buffers over 120 um (407 ps of slew and 200 ps of delay at SS,
  # setup -187 ps on the global routes). Only a buffer drives a lifted leaf.
  set grand_output [leaf_driver [[$parent findITerm A] getNet]]
  if {$grand_output eq "" || ![string match BUF* [[[$grand_output getInst] getMaster] getName]]} {
    utl::warn FLW 1041 "Leaf $name is under [expr {$grand_output eq {} ? {no driver} : [[$grand_output getInst] getName]}], not a buffer, and keeps its place in the tree."
    continue
  }
  $input disconnect
  $input connect [[$parent findITerm A] getNet]
  incr lifted
  set loads 0
  foreach term [$feed getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    [$parent findITerm A] disconnect
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $feed
  }
}
utl::info FLW 979 "$lifted leaves of late port registers fed one level up the tree"

set ::split_count 0
foreach name [slow_leaves] {
  split_leaf $block $name
}
utl::info FLW 976 "$::split_count clock leaves split"
eco_edit_end

# Slew, then hold with a margin for the way detailed routing moves a path.
# The wires are all routed again below, so slew is judged again on the new
# global routes (eco_repair.tcl).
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

# Every net is routed again from scratch, globally and then in detail. On
# the routed top of commit 1282e3f the incremental global router sent some
# changed nets round half the die (a 108 um repeater net over 200 um by
# 140 um of guides), and the detailed router was slower with the other
# wires kept than from scratch. Detailed wires exist only when this stage
# runs on a routed database.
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
source $::env(HAKE_ROOT)/flow/top/strips.tcl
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
report_port_spread $port_clock_pins "On the new global routes"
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
