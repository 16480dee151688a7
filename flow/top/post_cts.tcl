# Register files on the register tree, then timing repair against the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf buffers of the tree that the register files left: buffers reached
# from their old net that drive registers
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
          lappend leaves [$term getInst]
        }
      }
    }
  }
  return $leaves
}

# Each register file gets a copy of the leaf buffer nearest its clock pins,
# which shares that buffer's input and stands beside the pins, so the macro
# is clocked with the registers around it and its pins load no leaf. Both
# clock pins of a macro share the copy when they shared a net.
set count 0
foreach entry $::register_file_clocks {
  lassign $entry name pin_name net_name
  set key $name,$net_name
  if {[info exists copies($key)]} {
    [[$block findInst $name] findITerm $pin_name] connect $copies($key)
    continue
  }
  set inst [$block findInst $name]
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set old_net [$block findNet $net_name]
  if {$old_net eq "NULL"} {
    utl::error FLW 935 "Net $net_name of $name/$pin_name is gone after the tree."
  }
  foreach leaf [leaf_buffers $old_net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 933 "No leaf buffer found for $name/$pin_name."
  }
  set driver [odb::dbInst_create $block [$nearest getMaster] clkbuf_register_file_$count]
  set net [odb::dbNet_create $block clknet_register_file_$count]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $pin connect $net
  set copies($key) $net
  # Pins face the west core edge, so the buffer stands 2 um west of them.
  $driver setLocation [expr {$x - round(2.0 * $dbu)}] $y
  $driver setPlacementStatus PLACED
  utl::info FLW 934 [format "%s/%s from a copy of %s, %.1f um away" $name $pin_name [$nearest getName] [expr {$best / double($dbu)}]]
  incr count
}
# Each slice is clocked early by the insertion delay of its timing view, so
# that its registers see the clock with the top's. The tap is the buffer of
# the tree whose output arrival, plus the wire to the slice's pin (Elmore
# delay on M5 and M6) and two buffer stages, lands nearest to the mean
# register arrival less that delay. A copy of the tap shares its input and
# drives a second buffer beside the slice's pin.
# Arrivals are read in functional mode. The flow SDC leaves the clock mux's
# select free, and the select's input delay then reaches every clock pin as
# a data arrival (a mean of 1535 ps against 601 ps of clock).
set ::clock_tree_built 1
read_sdc $::env(HAKE_ROOT)/constraints/hake_sf_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {term} {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

proc view_insertion_delay {library} {
  set text [read [set file [open $library]]]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 936 "No max_clock_tree_path rise in $library."
  }
  return $delay
}

set insertion [view_insertion_delay $::env(SLICE_LIB_SLOW)]
set total 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL" && ![[[$term getInst] getMaster] isBlock]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr registers
  }
}
set mean [expr {$total / $registers}]
set target [expr {$mean - $insertion}]
utl::info FLW 937 [format "Registers' mean clock arrival %.1f ps, slice insertion delay %.1f ps, slice pin target %.1f ps" \
  $mean $insertion $target]

set taps {}
foreach entry $::slice_clocks {
  set net [$block findNet [lindex $entry 2]]
  if {$net eq "NULL"} {
    utl::error FLW 938 "Net [lindex $entry 2] of the slices' clock pins is gone after the tree."
  }
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $taps $inst] >= 0} {
        continue
      }
      lappend taps $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  break
}

set wire_ohm_per_um 15.6
set wire_ff_per_um 0.17
set buffer_pin_ff 2.0
set stages_ps 75.0
set count 0
foreach entry $::slice_clocks {
  lassign $entry name pin_name net_name
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach candidate $taps {
    lassign [$candidate getLocation] tap_x tap_y
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set delay [expr {1e-3 * $wire_ohm_per_um * $length * (0.5 * $wire_ff_per_um * $length + $buffer_pin_ff) + $stages_ps}]
    set miss [expr {abs([pin_arrival [$candidate findITerm Y]] + $delay - $target)}]
    if {$nearest eq "" || $miss < $best} {
      set nearest $candidate
      set best $miss
      set best_length $length
      set best_delay $delay
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 939 "No tap found for $name."
  }
  set master [$nearest getMaster]
  set copy [odb::dbInst_create $block $master clkbuf_slice_$count]
  set wire [odb::dbNet_create $block clknet_slice_$count]
  $wire setSigType CLOCK
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  [$copy findITerm Y] connect $wire
  $copy setLocation {*}[$nearest getLocation]
  $copy setPlacementStatus PLACED
  set driver [odb::dbInst_create $block $master clkbuf_slice_${count}_pin]
  set net [odb::dbNet_create $block clknet_slice_${count}_pin]
  $net setSigType CLOCK
  [$driver findITerm A] connect $wire
  [$driver findITerm Y] connect $net
  $pin connect $net
  # Slice pins face west, so the pin buffer stands 2 um west of the pin.
  $driver setLocation [expr {$x - round(2.0 * $dbu)}] $y
  $driver setPlacementStatus PLACED
  utl::info FLW 943 [format "%s/%s from a copy of %s (%.1f ps, %.1f um, %.1f ps to the pin)" $name $pin_name \
    [$nearest getName] [pin_arrival [$nearest findITerm Y]] $best_length $best_delay]
  incr count
}

global_connect
detailed_placement

# Port budgets follow the built tree, so the SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
