# Way macros on the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# Arrivals on the built tree, slow corner, placement parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffers have plain names, so their pins are found by name.
proc arrival {term} {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

# Buffers of the free tree, from the clock port down to the first clock gate
# or register
set free_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend free_buffers $inst
      lappend nets $output
    }
  }
}

# Mean insertion delay of the flops
set total 0.0
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL" && ![[[$term getInst] getMaster] isBlock]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr flops
  }
}
set target [expr {$total / $flops}]
puts [format "Mean flop insertion delay %.1f ps over %d flops" $target $flops]

# Each macro gets a copy of a free tree buffer, which shares that buffer's
# input and drives a second buffer beside the macro pin. The macro's 25 fF
# pin then loads no register's leaf, and its slew stays low. The buffer is
# chosen so that its output arrival plus the wire (Elmore delay on M4 and M5)
# and the two new stages lands nearest the flops' mean. The 75 ps of the
# stages was measured on this tree at the slow corner.
set dbu [$block getDbUnitsPerMicron]
set wire_ohm_per_um 19.8
set wire_ff_per_um 0.18
set buffer_pin_ff 2.0
set stages_ps 75.0
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach candidate $free_buffers {
    lassign [$candidate getLocation] buffer_x buffer_y
    set length [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    set delay [expr {1e-3 * $wire_ohm_per_um * $length * (0.5 * $wire_ff_per_um * $length + $buffer_pin_ff) + $stages_ps}]
    set miss [expr {abs([arrival [$candidate findITerm Y]] + $delay - $target)}]
    if {$nearest eq "" || $miss < $best} {
      set nearest $candidate
      set best $miss
      set best_length $length
      set best_delay $delay
    }
  }

  set master [$nearest getMaster]
  set copy [odb::dbInst_create $block $master clkbuf_macro_$count]
  set wire [odb::dbNet_create $block clk_macro_$count]
  $wire setSigType CLOCK
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  [$copy findITerm Y] connect $wire
  $copy setLocation {*}[$nearest getLocation]
  $copy setPlacementStatus PLACED

  set driver [odb::dbInst_create $block $master clkbuf_macro_${count}_pin]
  set net [odb::dbNet_create $block clk_macro_${count}_pin]
  $net setSigType CLOCK
  [$driver findITerm A] connect $wire
  [$driver findITerm Y] connect $net
  $pin connect $net

  # The pin buffer stands 3 um into the channel and 2 um toward the middle
  # band. Right at the pin it landed on the short row ends beside the macro,
  # whose rails reach few straps, and showed the slice's worst IR drop there.
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set step_x [expr {round(3.0 * $dbu) * ($x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1)}]
  set step_y [expr {round(2.0 * $dbu) * ($y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1)}]
  $driver setLocation [expr {$x + $step_x}] [expr {$y + $step_y}]
  $driver setPlacementStatus PLACED
  puts [format "%s/clk from a copy of %s (%.1f ps, %.1f um, %.1f ps to the pin)" [$inst getName] \
    [$nearest getName] [arrival [$nearest findITerm Y]] $best_length $best_delay]
  incr count
}
global_connect
detailed_placement

# The tree builder leaves some leaf buffers at their H-tree branch points,
# 30 um or more from their registers, and spreads some leaves over more
# than 80 um of the middle band. Their routed edges came out over 60 ps at the
# typical corner. Each leaf is cut along its longer side into parts of at
# most 30 um, and every part is driven by its own buffer, a copy of the
# leaf's, at the centre of its registers.
set leaf_span 30.0
set parts_added 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[[$term getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set sinks {}
      break
    }
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }
  if {[llength $sinks] == 0} {
    continue
  }

  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set parts [expr {min([llength $sinks], max(1, int(ceil(max($width, $height) / $leaf_span))))}]
  set coordinates [expr {$axis == 1 ? $xs : $ys}]
  set low [tcl::mathfunc::min {*}$coordinates]
  set length [expr {([tcl::mathfunc::max {*}$coordinates] - $low) / double($parts) + 1}]
  set input [[$inst findITerm A] getNet]

  for {set part 0} {$part < $parts} {incr part} {
    set group {}
    foreach sink $sinks {
      if {int(([lindex $sink $axis] - $low) / $length) == $part} {
        lappend group $sink
      }
    }
    if {[llength $group] == 0} {
      continue
    }
    if {$part == 0} {
      set driver $inst
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] clkbuf_leaf_part_$parts_added]
      set net [odb::dbNet_create $block clknet_leaf_part_$parts_added]
      $net setSigType CLOCK
      [$driver findITerm A] connect $input
      [$driver findITerm Y] connect $net
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
      incr parts_added
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
}
puts "Leaves cut into $parts_added more parts"
detailed_placement

# Leaves with a slow edge at their sinks get the next drive strength. The
# routed slew at the typical corner came out 16 ps above this estimate, and
# the specification's limit there is 60 ps.
estimate_parasitics -placement
set leaf_slew_limit 40.0
foreach buffer [get_cells -filter "ref_name == BUFx12_ASAP7_75t_R" clkbuf_*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set worst 0.0
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $sink slew_max])}]
  }
  if {$worst > $leaf_slew_limit} {
    puts [format "%s drives a %.1f ps edge, now BUFx16f" [get_full_name $buffer] $worst]
    replace_cell $buffer BUFx16f_ASAP7_75t_R
  }
}
detailed_placement

# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
