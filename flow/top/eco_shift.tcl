# Shift mode before detailed routing: the APB tree takes the core tree's insertion delay

# In shift both trees carry scan_clk, and the scan chains cross between
# them. On the first routed top the APB tree's registers sat at 142 ps and
# the core tree's at 694 ps (SS), so 26 chain links from APB registers into
# core registers missed hold by up to 419 ps, and prdata missed output hold
# by 250 ps against the mean arrival of both trees. A chain of buffers
# between the APB clock mux and its tree moves the APB tree back to the
# core tree's arrival. In functional use the APB clock is asynchronous to
# the core clock, so its later insertion changes no timed path there.
set eco_db $::env(ECO_BASE_DB)
set eco_spef ""
if {[info exists ::env(ECO_BASE_SPEF)]} {
  set eco_spef $::env(ECO_BASE_SPEF)
}
set eco_sdc $::env(HAKE_ROOT)/constraints/hake_sf_shift.sdc
source $::env(HAKE_ROOT)/flow/top/eco_load.tcl

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_worst_slack -min -digits 1

# Clock mux at the root of a register's tree
proc clock_root {term} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {(u_core_clock_mux|u_apb_clock_mux)$} [$inst getName] -> mux]} {
      return $mux
    }
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
      set term [$inst findITerm CLK]
    }
    if {$term eq "NULL"} {
      return ""
    }
  }
  return ""
}

set tree_pins {u_core_clock_mux {} u_apb_clock_mux {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
    continue
  }
  set root [clock_root $term]
  if {$root ne ""} {
    dict lappend tree_pins $root $pin
  }
}
utl::info FLW 970 [format "Registers on the core tree %d, on the APB tree %d" \
  [llength [dict get $tree_pins u_core_clock_mux]] [llength [dict get $tree_pins u_apb_clock_mux]]]

# Mean arrival of each tree: late at SS, early at FF
proc tree_arrivals {pins} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    # registers behind a gate that case analysis holds have no arrival
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6 || abs($min) > 1e6} {
      continue
    }
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}
lassign [tree_arrivals [dict get $tree_pins u_core_clock_mux]] core_slow core_fast
lassign [tree_arrivals [dict get $tree_pins u_apb_clock_mux]] apb_slow apb_fast
utl::info FLW 971 [format "Mean arrivals: core tree %.1f ps at SS and %.1f ps at FF, APB tree %.1f and %.1f ps" \
  $core_slow $core_fast $apb_slow $apb_fast]

eco_edit_start

# Chain of BUFx12 beside the mux, grown a stage at a time. The loads are
# moved first, so that the root net's lost wire counts in the reference
# and not in the chain's delay.
set mux [$block findInst u_apb_clock_mux]
set tail [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set loads {}
foreach term [$tail getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
foreach term $loads {
  $term disconnect
  $term connect $tail
}
lassign [tree_arrivals [dict get $tree_pins u_apb_clock_mux]] base_slow base_fast
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set best_error [expr {max(abs($core_slow - $apb_slow), abs($core_fast - $apb_fast))}]
set stages 0
while {$stages < 40} {
  set buffer [odb::dbInst_create $block $master clkbuf_apb_delay_$stages]
  set net [odb::dbNet_create $block clknet_apb_delay_$stages]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  lassign [tree_arrivals [dict get $tree_pins u_apb_clock_mux]] now_slow now_fast
  set slow [expr {$apb_slow + $now_slow - $base_slow}]
  set fast [expr {$apb_fast + $now_fast - $base_fast}]
  set error [expr {max(abs($core_slow - $slow), abs($core_fast - $fast))}]
  if {$error >= $best_error} {
    # one stage too many: take it back
    foreach term $loads {
      $term disconnect
      $term connect $tail
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    break
  }
  set best_error $error
  set tail $net
  incr stages
}
lassign [tree_arrivals [dict get $tree_pins u_apb_clock_mux]] now_slow now_fast
utl::info FLW 972 [format "%d stages between u_apb_clock_mux and its tree: APB tree at %.1f ps at SS and %.1f ps at FF (estimated, against %.1f and %.1f)" \
  $stages [expr {$apb_slow + $now_slow - $base_slow}] [expr {$apb_fast + $now_fast - $base_fast}] $core_slow $core_fast]
if {$stages == 0} {
  utl::error FLW 973 "No stage brings the APB tree closer to the core tree."
}

eco_edit_end

# Hold in shift, with the trees balanced. On the routed ECO of commit
# 1282e3f a margin of 15 ps on the extracted wires left 40 endpoints at FF
# and 8 at TT short by up to 4.8 ps, so the margin is 25 ps.
# The resizer repairs on the placement's estimate: on global routes read
# from the database, without the router's own data of this session, it
# stops with EST-0104. Its cells are legalized without the global router,
# which crashed in its incremental mode on their new nets (grt addDirtyNet),
# and the next stage routes every net again.
if {$::eco_incremental} {
  estimate_parasitics -placement
}
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 25 -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# New cells are legalized with every other cell locked
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $::env(ECO_SHIFT_DB)
