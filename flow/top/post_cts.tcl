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

# The tree builder buffered the 46 um from the clk port to the clock mux as a
# tree of its own, three levels deep, which put the mux's output at 338 ps
# at SS. The port's driver reaches the mux unbuffered, so those buffers go.
set port_buffers {}
set mux_net [$block findNet [lindex $::slice_clocks 0 2]]
foreach term [$mux_net getITerms] {
  if {[$term isOutputSignal]} {
    set mux [$term getInst]
  }
}
set port_net [[$block findBTerm clk] getNet]
foreach input [$mux getITerms] {
  if {![$input isInputSignal]} {
    continue
  }
  # back from the mux input through buffers only, to the port's net
  set path {}
  set net [$input getNet]
  while {$net ne "NULL" && $net ne $port_net} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set path {}
      break
    }
    lappend path [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $port_net} {
    lappend port_buffers {*}$path
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}
utl::info FLW 944 "Buffers removed between the clk port and the clock mux: [llength $port_buffers]"

# Each register file gets a copy of the leaf buffer nearest its clock pins,
# which stands beside the pins, so its pins load no leaf. Both clock pins of
# a macro share the copy when they shared a net. The copy is fed one stage
# up the tree, from the input of the leaf's own driver, so the macro is
# clocked one stage ahead of the registers around it: its Liberty asks 50
# ps of hold on every input, and with the copy on the leaf's own input
# the tree stage's hold repair put 561 buffers on the macros' inputs. Setup
# into the macros kept 186.6 ps at SS in a trial of this change.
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
  set source [[$nearest findITerm A] getNet]
  foreach term [$source getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set source [[[$term getInst] findITerm A] getNet]
    }
  }
  set driver [odb::dbInst_create $block [$nearest getMaster] clkbuf_register_file_$count]
  set net [odb::dbNet_create $block clknet_register_file_$count]
  $net setSigType CLOCK
  [$driver findITerm A] connect $source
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
# that its registers see the clock with the top's. The tree's own buffers
# stand at its H-tree points near the middle of the die, and even its first
# ones reached the slices at 460 to 550 ps against a target of 314 ps. So
# each slice gets a chain of its own from the clock mux's output: a buffer
# beside the mux, two along the horizontal channel for the east column, and
# one beside the slice's pin, with more at the pin until the estimate
# (Elmore delay on M5 and M6, 32 ps a lightly loaded stage) comes within
# half a stage of the target.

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

set root_net [$block findNet [lindex $::slice_clocks 0 2]]
if {$root_net eq "NULL"} {
  utl::error FLW 938 "Net [lindex $::slice_clocks 0 2] of the slices' clock pins is gone after the tree."
}
set root_output ""
foreach term [$root_net getITerms] {
  if {[$term isOutputSignal]} {
    set root_output $term
  }
}
if {$root_output eq ""} {
  utl::error FLW 939 "No driver on [$root_net getName]."
}
set root_arrival [pin_arrival $root_output]
lassign [[$root_output getInst] getLocation] root_x root_y
utl::info FLW 937 [format "Registers' mean clock arrival %.1f ps, slice insertion delay %.1f ps, slice pin target %.1f ps, clock root %s at %.1f ps" \
  $mean $insertion $target [[$root_output getInst] getName] $root_arrival]

# middle of the horizontal channel, between the rows of slices
# The rows are told apart by the slices' own edges, since legalization can
# move the clock mux above the channel's lower edge.
set south_top [[$block getDieArea] yMax]
set north_bottom 0
foreach entry $::slice_clocks {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  set south_top [expr {min($south_top, [$box yMax])}]
  set north_bottom [expr {max($north_bottom, [$box yMin])}]
}
set channel_y [expr {($south_top + $north_bottom) / 2}]
utl::info FLW 947 [format "Clock root at %.3f %.3f um, slice chains cross at y %.3f um" \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {$channel_y / double($dbu)}]]

set stage_ps 32.0
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
proc wire_ps {from to dbu} {
  set ohm_per_um 15.6
  set ff_per_um 0.17
  set load_ff 2.0
  set length [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
  return [expr {1e-3 * $ohm_per_um * $length * (0.5 * $ff_per_um * $length + $load_ff)}]
}

set count 0
foreach entry $::slice_clocks {
  lassign $entry name pin_name net_name
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set beside [list [expr {$pin_x - round(2.0 * $dbu)}] $pin_y]
  set points [list [list $root_x $root_y]]
  if {abs($pin_x - $root_x) > 60 * $dbu} {
    lappend points [list [expr {($root_x + [lindex $beside 0]) / 2}] $channel_y]
    lappend points [list [lindex $beside 0] $channel_y]
  }
  lappend points $beside

  # No hop longer than SLICE_CLOCK_HOP um: a BUFx12 at the end of 94 um
  # read 94.4 ps of input slew at TT on the global routes.
  set hops {}
  set previous [list $root_x $root_y]
  foreach point $points {
    set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set pieces [expr {max(1, int(ceil($length / ($::env(SLICE_CLOCK_HOP) * $dbu))))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      lappend hops [list [expr {round([lindex $previous 0] + ([lindex $point 0] - [lindex $previous 0]) * $piece / double($pieces))}] \
        [expr {round([lindex $previous 1] + ([lindex $point 1] - [lindex $previous 1]) * $piece / double($pieces))}]]
    }
    lappend hops $point
    set previous $point
  }
  set points $hops
  set estimate $root_arrival
  set previous [list $root_x $root_y]
  foreach point $points {
    set estimate [expr {$estimate + $stage_ps + [wire_ps $previous $point $dbu]}]
    set previous $point
  }
  while {$estimate < $target - $stage_ps / 2} {
    lappend points $beside
    set estimate [expr {$estimate + $stage_ps}]
  }

  set input $root_net
  set stage 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master clkbuf_slice_${count}_$stage]
    set net [odb::dbNet_create $block clknet_slice_${count}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set input $net
    incr stage
  }
  $pin connect $input
  utl::info FLW 943 [format "%s/%s from %s through %d buffers, estimated at %.1f ps" $name $pin_name \
    [$root_net getName] [llength $points] $estimate]
  incr count
}

# The slices' registers still land later than the top's: the mux's output
# comes at about 150 ps and the chains add 80 to 170 ps, against a target of
# the registers' mean less the slice's 314 ps. So the rest of the tree moves
# back by whole stages, a chain of buffers beside the mux between its output
# and every load that is not a slice chain, until it meets the latest slice.
# Each earlier slice then takes more stages beside its pin. Balanced on the
# mean of the four instead, the west column's registers landed 110 ps ahead
# of the east column's.
estimate_parasitics -placement
set latest 0.0
foreach entry $::slice_clocks {
  set pin [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
  set landing([lindex $entry 0]) [expr {[pin_arrival $pin] + $insertion}]
  set latest [expr {max($latest, $landing([lindex $entry 0]))}]
}
set stages [expr {max(0, int(round(($latest - $mean) / $stage_ps)))}]
set loads {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal] && ![string match clkbuf_slice_* [[$term getInst] getName]]} {
    lappend loads $term
  }
}
set input $root_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master clkbuf_root_delay_$stage]
  set net [odb::dbNet_create $block clknet_root_delay_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set input $net
}
foreach term $loads {
  $term disconnect
  $term connect $input
}
utl::info FLW 945 [format "Latest slice's registers at %.1f ps against the top's %.1f ps: %d stages between the mux and the rest of the tree" \
  $latest $mean $stages]

set count 0
foreach entry $::slice_clocks {
  lassign $entry name pin_name
  set extra [expr {int(round(($latest - $landing($name)) / $stage_ps))}]
  set pin [[$block findInst $name] findITerm $pin_name]
  set input [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$extra > 0} {
    $pin disconnect
    for {set stage 0} {$stage < $extra} {incr stage} {
      set buffer [odb::dbInst_create $block $master clkbuf_slice_extra_${count}_$stage]
      set net [odb::dbNet_create $block clknet_slice_extra_${count}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$pin_x - round(2.0 * $dbu)}] $pin_y
      $buffer setPlacementStatus PLACED
      set input $net
    }
    $pin connect $input
  }
  utl::info FLW 946 [format "%s lands at %.1f ps, %d more stages beside its pin" $name $landing($name) $extra]
  incr count
}

# The placement's padding is dropped here, so that the slice chains and the
# repair buffers can take the gaps it left. With it, the chain buffers in the
# horizontal channel found no site (DPL-0036).
global_connect
set_placement_padding -global -left 0 -right 0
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
