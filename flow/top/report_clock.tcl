# Clock arrivals, insertion delay and skew of the top at one corner (make top-clock-report)

set root $::env(HAKE_ROOT)
set results $::env(RESULTS_DIR)
set stage $::env(TOP_CLOCK_STAGE)
set corner $::env(TOP_CLOCK_CORNER)

# Liberty of the corner, with the slice's view of the same corner
set slow_slice [lsearch -inline -glob $::env(SLOW_LIB_FILES) *hake_slice*]
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) [string map {_slow.lib _typical.lib} $slow_slice]] \
  fast $::env(FAST_LIB_FILES)]
set libraries [dict get $libraries $corner]
set slice_view [lsearch -inline -glob $libraries *hake_slice*]
foreach file $libraries {
  if {![file exists $file]} {
    utl::error FLW 940 "No Liberty file $file."
  }
}

source $::env(PLATFORM_TCL)
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/$stage.odb

# Clocks stay ideal until the tree is built
set built [expr {![regexp {^[123]_} $stage]}]
if {$built} {
  set ::clock_tree_built 1
}
# Functional mode, where case analysis settles the clock muxes. The flow's
# SDC leaves their selects free, so both inputs of each mux would count.
read_sdc $root/constraints/hake_sf_func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set clocking [expr {$built ? "propagated clocks" : "ideal clocks, no tree yet"}]

# The slice's own insertion delay, from the clock tree path arcs of its view
set channel [open $slice_view]
set text [read $channel]
close $channel
set tree {}
foreach {match side value} [regexp -all -inline \
  {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $text] {
  dict set tree $side $value
}
if {![dict exists $tree min] || ![dict exists $tree max]} {
  utl::error FLW 941 "No clock tree path arcs in $slice_view."
}

# Clock sinks by kind. A register is gated when a clock gate stands between
# it and the clock port.
proc gated {net} {
  for {set depth 0} {$depth < 32 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Early and late arrival of each clock's rising edge at a pin. Only the
# clock's own paths count, since the pin properties also take data paths
# that reach the clock network through the muxes' selects.
proc clock_arrivals {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# all_registers gives one clock pin of each register file, so every clock
# pin of the macros is added.
set sink_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sink_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
  }
}
# Clock gates' own clock pins, which all_registers leaves out
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "is_clock == 1"]
if {[llength $gate_pins] != $gate_count} {
  utl::error FLW 942 "Found the clock pin of [llength $gate_pins] of $gate_count clock gates."
}
lappend sink_pins {*}$gate_pins
set sink_pins [lsort -unique $sink_pins]

# Path iterators read the timing graph as it stands, so it is brought up to date first
sta::worst_slack_cmd max
set clocks {}
foreach pin $sink_pins {
  set term [sta::sta_to_db_pin $pin]
  set master [[$term getInst] getMaster]
  if {[$master getName] eq "hake_slice"} {
    set kind slice
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {[gated [$term getNet]]} {
    set kind gated
  } else {
    set kind free
  }
  set name [get_full_name $pin]
  # With ideal clocks the checks take every sink at 0 ps.
  dict for {clock sides} [clock_arrivals $pin] {
    if {$built} {
      set sink [list $kind [dict get $sides max] $name [get_property $pin slew_max] [dict get $sides min]]
    } else {
      set sink [list $kind 0.0 $name 0.0 0.0]
    }
    dict lappend clocks $clock $sink
  }
}

set lines [list "Generated by flow/top/report_clock.tcl from $stage.odb, $corner corner, $parasitics, $clocking, func mode" \
  "Slice view: [file tail $slice_view], clock tree path [format %.1f [dict get $tree min]] to [format %.1f [dict get $tree max]] ps" ""]
foreach clock [lsort [dict keys $clocks]] {
  set sinks [dict get $clocks $clock]
  lappend lines "Clock $clock: arrival at the sinks (ps, late rising edge from the clock port)" \
    [format "  %-28s %6s %8s %8s %8s %10s" sinks count min mean max "max slew"]
  set flops {}
  set registers {}
  foreach {kind label} {free "registers, free clock" gated "registers, gated clock" gate "clock gates" \
    macro "register file clock pins" slice "slice clk pins"} {
    set values [lsort -real -index 1 [lsearch -all -inline -index 0 $sinks $kind]]
    if {![llength $values]} {
      continue
    }
    set times [lmap value $values {lindex $value 1}]
    set slews [lmap value $values {lindex $value 3}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "  %-28s %6d %8.1f %8.1f %8.1f %10.1f" $label [llength $times] [lindex $times 0] $mean \
      [lindex $times end] [tcl::mathfunc::max {*}$slews]]
    if {$kind in {free gated}} {
      lappend flops {*}$values
    }
    if {$kind in {free gated macro}} {
      lappend registers {*}$values
    }
  }
  lappend lines ""
  if {![llength $flops]} {
    continue
  }
  set flops [lsort -real -index 1 $flops]
  set registers [lsort -real -index 1 $registers]
  set flop_times [lmap value $flops {lindex $value 1}]
  set insertion [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  lappend lines \
    [format "  insertion delay (mean over the flops)  %8.1f" $insertion] \
    [format "  skew over the flops                    %8.1f   %s .. %s" \
      [expr {[lindex $flops end 1] - [lindex $flops 0 1]}] [lindex $flops 0 2] [lindex $flops end 2]] \
    [format "  skew over flops and register files     %8.1f   %s .. %s" \
      [expr {[lindex $registers end 1] - [lindex $registers 0 1]}] [lindex $registers 0 2] [lindex $registers end 2]] ""

  # Each slice's flops land at its clk pin arrival plus its own tree
  set slices [lsort -index 2 [lsearch -all -inline -index 0 $sinks slice]]
  if {![llength $slices]} {
    continue
  }
  lappend lines "  Slices against the top's flops (ps; the slice's flops from its view's clock tree path)" \
    [format "    %-16s %9s %9s %9s %9s %11s %11s" slice "pin early" "pin late" "ahead" "flops min" "flops max" "from mean"]
  set earliest 1e30
  set latest -1e30
  foreach value $slices {
    lassign $value kind late name slew early
    set first [expr {$early + [dict get $tree min]}]
    set last [expr {$late + [dict get $tree max]}]
    set earliest [expr {min($earliest, $first)}]
    set latest [expr {max($latest, $last)}]
    lappend lines [format "    %-16s %9.1f %9.1f %9.1f %9.1f %11.1f %+5.1f..%+5.1f" [file dirname $name] $early $late \
      [expr {$insertion - $late}] $first $last [expr {$first - $insertion}] [expr {$last - $insertion}]]
  }
  lappend lines \
    "    'ahead' is how much earlier than the top's mean flop arrival the top drives the pin, 'from mean' where" \
    "    the slice's flops land against that mean." \
    [format "  skew over the top's and the slices' flops %5.1f" \
      [expr {max($latest, [lindex $flops end 1]) - min($earliest, [lindex $flops 0 1])}]] ""
}

# Skew between register groups that exchange data: the mean and the spread
# of each group's late arrival, and the distance between the means. The
# slices' flops land at their clk pin's arrival plus the view's tree.
if {$built && [dict exists $clocks clk]} {
  set sinks [dict get $clocks clk]
  set groups {}
  foreach value $sinks {
    lassign $value kind late name slew early
    if {$kind in {free gated}} {
      set group [expr {[string match u_east.* $name] ? "east strip" : "west region"}]
      dict lappend groups $group $late
    } elseif {$kind eq "slice"} {
      dict lappend groups slices [expr {$early + [dict get $tree min]}] [expr {$late + [dict get $tree max]}]
    }
  }
  # Port registers: those that start or end a path at a data port
  set port_registers {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk|pclk|scan_clk|rst_n|presetn|test_mode|scan_en)$} [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1000]
      set side startpoint
    }
    foreach path $paths {
      set pin [get_pins -quiet [file dirname [get_full_name [get_property $path $side]]]/CLK]
      if {$pin ne ""} {
        dict set port_registers [get_full_name $pin] 1
      }
    }
  }
  foreach value $sinks {
    if {[dict exists $port_registers [lindex $value 2]]} {
      dict lappend groups "port registers" [lindex $value 1]
    }
  }
  lappend lines "Clock clk: register groups that exchange data (ps, late rising edge)" \
    [format "  %-16s %6s %8s %8s %8s" group count min mean max]
  set means {}
  foreach group {"west region" slices "east strip" "port registers"} {
    if {![dict exists $groups $group]} {
      continue
    }
    set times [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $group $mean
    lappend lines [format "  %-16s %6d %8.1f %8.1f %8.1f" $group [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
  foreach {from to} {"west region" slices slices "east strip" "west region" "east strip"} {
    if {[dict exists $means $from] && [dict exists $means $to]} {
      lappend lines [format "  %s to %s: means %+.1f ps apart" $from $to [expr {[dict get $means $to] - [dict get $means $from]}]]
    }
  }
  lappend lines ""
}

# Every pin of the clock network: the tree's buffers and clock gates as
# well as the registers. At TT none may be over the 60 ps that sign-off
# holds the register clock pins to.
set network_limit 60.0
set network {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property [sta::find_pin [$term getName]] slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 948 "No slew for the clock network pin [$term getName]: $slew"
    }
    lappend network [list [$term getName] $slew [$net getName]]
  }
}
set network [lsort -real -decreasing -index 1 $network]
set network_over 0
foreach entry $network {
  if {[lindex $entry 1] > $network_limit} {
    incr network_over
  }
}
lappend lines "Clock network pins (buffers, clock gates and registers): [llength $network], [format %.1f [lindex $network 0 1]] ps at most, $network_over over $network_limit ps" \
  "  worst:"
foreach entry [lrange $network 0 9] {
  lappend lines [format "    %-60s %7.1f  on %s" {*}$entry]
}
# The pins over the limit by net, with each net's driver
set over_nets {}
foreach entry $network {
  lassign $entry pin slew net_name
  if {$slew <= $network_limit} {
    continue
  }
  if {![dict exists $over_nets $net_name]} {
    dict set over_nets $net_name [list 0 $slew]
  }
  lassign [dict get $over_nets $net_name] count worst
  dict set over_nets $net_name [list [expr {$count + 1}] $worst]
}
if {[dict size $over_nets] > 0} {
  lappend lines "  over $network_limit ps, by net (pins, worst, driver):"
  dict for {net_name value} $over_nets {
    set driver "port"
    foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {[$term isOutputSignal]} {
        set driver "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])"
      }
    }
    lappend lines [format "    %-50s %4d %7.1f  %s" $net_name {*}$value $driver]
  }
}
lappend lines ""

# OpenSTA's own view, which adds uncertainty and pessimism removal. With
# ideal clocks it would report the unbuffered nets, so it is left out.
if {$built} {
  foreach command {{report_clock_latency -digits 1} {report_clock_skew -setup -digits 1} {report_clock_skew -hold -digits 1}} {
    with_output_to_variable text $command
    lappend lines $command {*}[split [string trimright $text "\n"] "\n"] ""
  }
} else {
  lappend lines "Ideal clocks: every sink is timed at 0 ps, and OpenSTA's latency and skew reports are left out."
}

set file [open [file join $root runs hake_sf_clock_${stage}_$corner.txt] w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# The final layout fails at TT with any clock network pin over the limit
if {$built && $corner eq "typical" && ![regexp {^4_} $stage] && $network_over > 0} {
  utl::error FLW 949 "$network_over clock network pins over $network_limit ps at TT, worst [lindex $network 0 0] at [format %.1f [lindex $network 0 1]] ps."
}
