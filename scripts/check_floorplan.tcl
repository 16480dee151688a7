# Floorplan and scan targets of hake_slice (make slice-check-floorplan)

set start_utilization 53.0
set utilization_tolerance 2.0
set max_chain 700
set chain_count 4
set top_signal_layer 4
set west_pins {clk rst_n lk_valid lk_opcode* lk_cache_id* lk_rtag* lk_src lk_set* lk_tag*
  lk_mid* bist_en bist_valid bist_write bist_compare bist_pattern bist_addr* bist_clear
  scan_en scan_in*}
set east_pins {cpl_* lk_credit init_done bist_fail* scan_out*}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Flow settings
set settings {}
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
foreach key {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    verdict settings 0 "$key is not set in $::env(CHECK_CONFIG)"
  }
}
if {$failures > 0} {
  exit 1
}

# Utilization at the start, on the floorplan database
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_FLOORPLAN)
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core at the floorplan, target %.0f%% +/- %.0f" \
    $utilization $start_utilization $utilization_tolerance]

# The rest on the placed database
read_db $::env(CHECK_PLACED)

# a deliberate fault from tests/cases, to see the checks fail
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron [expr {double($dbu)}]

# Macro rows and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_tolerance [expr {round(0.27 * $dbu)}]
set north {}
set south {}
set misplaced {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$core yMax] - [$box yMax] <= $row_tolerance} {
    lappend north [list [$box xMin] $macro]
  } elseif {[$box yMin] - [$core yMin] <= $row_tolerance} {
    lappend south [list [$box xMin] $macro]
  } else {
    lappend misplaced [$macro getName]
  }
}
verdict macro_rows [expr {![llength $misplaced] && abs([llength $north] - [llength $south]) <= 1}] \
  "[llength $north] against the north edge, [llength $south] against the south edge[expr {[llength $misplaced] ? ", off both: $misplaced" : ""}]"

set pairs {}
set wrong {}
foreach row [list $north $south] {
  set ordered [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
  for {set index 0} {$index < [llength $ordered]} {incr index 2} {
    set left [lindex $ordered $index]
    set right [lindex $ordered [expr {$index + 1}]]
    if {$right eq ""} {
      if {[$left getOrient] ne "R0"} {
        lappend wrong "[$left getName] [$left getOrient]"
      }
      continue
    }
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      lappend wrong "[$left getName] [$left getOrient], [$right getName] [$right getOrient]"
    } else {
      lappend pairs [list $left $right]
    }
  }
}
verdict orientation [expr {![llength $wrong]}] \
  "[llength $pairs] pairs MY then R0, pin edges facing[expr {[llength $wrong] ? "; wrong: [join $wrong {; }]" : ""}]"

# Keep-outs: no cell inside a macro's halo, and a soft blockage in each channel mouth
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
set mouths 0
foreach pair $pairs {
  lassign $pair left right
  set inner_left [[$left getBBox] xMax]
  set inner_right [[$right getBBox] xMin]
  set box [$left getBBox]
  set edge [expr {[$box yMax] >= [$core yMax] - $row_tolerance ? [$box yMin] : [$box yMax]}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] >= $inner_left && [$area xMax] <= $inner_right &&
        [$area yMin] <= $edge && [$area yMax] >= $edge} {
      incr mouths
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0 && $mouths == [llength $pairs]}] \
  [format "%d cells inside the %.2f x %.2f um halos, %d of %d channel mouths under a soft blockage" \
    $intruders [expr {$halo_x / $micron}] [expr {$halo_y / $micron}] $mouths [llength $pairs]]

# Pin sides and layers
set band_low [$core yMin]
set band_high [$core yMax]
foreach entry $north {
  set band_high [expr {min($band_high, [[[lindex $entry 1] getBBox] yMin])}]
}
foreach entry $south {
  set band_low [expr {max($band_low, [[[lindex $entry 1] getBBox] yMax])}]
}
set sides {}
set high_pins {}
set supply_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$port getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M5"} {
          lappend supply_pins $name
        }
        continue
      }
      if {$level > $top_signal_layer} {
        lappend high_pins $name
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side other
      if {[$box xMin] <= [$die xMin] && $y >= $band_low && $y <= $band_high} {
        set side west
      } elseif {[$box xMax] >= [$die xMax] && $y >= $band_low && $y <= $band_high} {
        set side east
      }
      dict set sides $name $side
    }
  }
}
set astray {}
dict for {name side} $sides {
  set groups 0
  foreach pattern [concat $west_pins $east_pins] {
    incr groups [string match $pattern $name]
  }
  if {$groups != 1} {
    lappend astray "$name (in $groups groups)"
  }
}
foreach {group patterns} [list west $west_pins east $east_pins] {
  foreach pattern $patterns {
    set found 0
    dict for {name side} $sides {
      if {[string match $pattern $name]} {
        incr found
        if {$side ne $group} {
          lappend astray "$name ($side, not $group)"
        }
      }
    }
    if {!$found} {
      lappend astray "$pattern (no such pin)"
    }
  }
}
verdict pin_sides [expr {![llength $astray]}] \
  "[dict size $sides] signal pins, lookup side west and completion side east of the middle band[expr {[llength $astray] ? "; astray: [join [lrange $astray 0 4] {, }]" : ""}]"

set max_layer [dict get $settings MAX_ROUTING_LAYER]
set placer_layers [list [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set tech [[ord::get_db] getTech]
set placer_ok 1
foreach layer $placer_layers {
  if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > $top_signal_layer} {
    set placer_ok 0
  }
}
verdict layers [expr {$max_layer eq "M5" && $placer_ok && ![llength $high_pins] && ![llength $supply_pins]}] \
  "signals up to $max_layer, pin layers $placer_layers, [llength $high_pins] signal pins above M4, [llength $supply_pins] supply pins off M5"

# Scan chains, traced back from each scan output through buffers and
# inverters; a step is {flop INST}, {port BTERM} or {} where the trace stops
proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list port $port]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
}
set lengths {}
set chained 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_out\[$chain\] missing"
    continue
  }
  set length 0
  lassign [chain_driver [$port getNet]] kind step
  if {$kind eq "flop" && [string match *first_stage* [$step getName]]} {
    lappend broken "chain $chain ends on synchronizer stage [$step getName]"
  }
  while {$kind eq "flop" && $length <= [llength $flops]} {
    incr length
    lassign [chain_driver [[$step findITerm SI] getNet]] kind step
  }
  if {$kind ne "port" || [$step getName] ne "scan_in\[$chain\]"} {
    lappend broken "chain $chain does not reach scan_in\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan_chains [expr {![llength $broken] && ![llength $plain] && [llength $lengths] == $chain_count &&
    $longest <= $max_chain && $chained == [llength $flops]}] \
  "lengths [join $lengths { }] (at most $max_chain), $chained of [llength $flops] scan flops chained, [llength $plain] plain flops[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
