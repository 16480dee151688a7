# Repair of the routed top against extracted parasitics (POST_DENSITY_FILL_TCL)
#
# The requirements ask for 60 ps of setup slack, in func at SS, on every
# path into or out of a macro or slice. The flow's repair aims at zero, and
# on the routed build of commit 6ab5c6b's flow two slice pins came out at
# -55.5 and 41.4 ps against the global routes' estimate. This stage gives
# the registers and macros at the ends of those paths the target as extra
# setup uncertainty and repairs setup on the extracted wires by threshold
# voltage swaps alone: a low-threshold cell has the same footprint and pins
# as its regular twin, so no wire changes and nothing is routed again. (In a
# trial on the routed slice, a repair that added and resized cells followed
# by detailed routing of their nets alone, every other net keeping its
# wires, counted 269,397 violations at 30 % of the router's first pass, so
# the router would have to route every net again, which takes hours at the
# top.) Hold, slew and capacitance misses are reported, not repaired.
# The routed database only changes when setup misses.
#
# Settings (environment): ECO_MACRO_SLACK, the slack to reach around a
# macro (ps); ECO_SETUP_MARGIN, the slack to reach on every other path
# (ps, default 0); ECO_SETUP_UNCERTAINTY, the clocks' setup uncertainty in
# the SDC (ps); ECO_OUT, the database written (default 6_1_fill.odb of the
# flow).

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set macro_slack [eco_env ECO_MACRO_SLACK 65]
set setup_margin [eco_env ECO_SETUP_MARGIN 0]
set setup_uncertainty [eco_env ECO_SETUP_UNCERTAINTY 35]
set eco_out [eco_env ECO_OUT $::env(RESULTS_DIR)/6_1_fill.odb]

set block [ord::get_db_block]

# Extracted parasitics at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Ends of the paths around a macro: the macros' own clock pins capture the
# paths into them; the registers at the end of the paths out of them that
# keep less than the target (and 20 ps more) capture those. Output ports
# reached from a macro are counted only.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  lappend macro_cells {*}[get_cells -filter "ref_name == $name" *]
}
set macro_clock_pins {}
set macro_outputs {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend macro_outputs $pin
    }
  }
}
set capture_pins {}
set port_ends 0
# A search through all outputs at once had not ended after 24 minutes at the
# top (6_1_fill of the remade build), so, as in macro_margin.tcl, only the
# outputs whose own worst slack is under the bound are searched, one at a
# time.
set bound [expr {$macro_slack + 20}]
set searched 0
foreach out $macro_outputs {
  set slack [get_property $out slack_max]
  if {$slack eq "" || $slack > $bound} {
    continue
  }
  incr searched
  foreach path [find_timing_paths -through $out -path_delay max -group_path_count 20 \
                  -endpoint_path_count 1 -slack_max $bound] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin eq "" || $pin eq "NULL"} {
      incr port_ends
    } elseif {[lsearch -exact $macro_clock_pins $pin] < 0} {
      lappend capture_pins $pin
    }
  }
}
puts [format "ECO: %d of %d macro outputs searched" $searched [llength $macro_outputs]]
set capture_pins [lsort -unique $capture_pins]
if {$setup_margin > 0} {
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $setup_margin}] [all_clocks]
  puts [format "ECO: every clock takes %.1f ps of setup uncertainty" [expr {$setup_uncertainty + $setup_margin}]]
}
set uncertainty [expr {$setup_uncertainty + $macro_slack}]
set_clock_uncertainty -setup $uncertainty [concat $macro_clock_pins $capture_pins]
puts [format "ECO: %d macro clock pins and %d register clock pins take %.1f ps of setup uncertainty; %d paths from a macro to an output port are not covered" \
  [llength $macro_clock_pins] [llength $capture_pins] [expr {$setup_uncertainty + $macro_slack}] $port_ends]

set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: %d slew and %d capacitance violations, worst setup slack %.1f ps with the targets, worst hold slack %.1f ps" \
  $slews $loads $setup $hold]
if {$slews > 0 || $loads > 0 || $hold < 0} {
  puts "ECO: the slew, capacitance and hold misses above are not repaired here"
}
if {$setup >= 0} {
  puts "ECO: nothing to repair"
  if {$eco_out ne "$::env(RESULTS_DIR)/6_1_fill.odb"} {
    file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $eco_out
  }
  return
}
report_checks -path_delay max -group_path_count 5 -format end

# Threshold voltage swaps only: each cell of the failing paths that has a
# low-threshold twin of the same footprint and pins takes it, a round at a
# time, until no path fails or no cell on the failing paths can change.
# (The resizer's own swap move also sizes up, which moves pins.)
# The global router is not opened in incremental mode around the swaps: on
# the routed top (6_1_fill of the remade build) its -end_incremental tore up
# the detailed wires of every net on a swapped cell, and sign-off found 323
# of them open. A plain swapMaster keeps every wire.
set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= 40} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # ports have no cell
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
      }
      dict set candidates [$inst getName] [list $inst $twin]
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name pair} $candidates {
    lassign $pair inst twin
    $inst swapMaster $twin
    lappend swapped $name
  }
  puts [format "ECO: round %d, %d failing paths, %d cells swapped" $round [llength $paths] [dict size $candidates]]
}
set unwired 0
foreach name $swapped {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
}
if {$unwired > 0} {
  utl::error FLW 960 "$unwired pins of swapped cells are on nets without wires."
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: %d threshold voltage swaps, worst setup slack now %.1f ps with the targets, worst hold slack %.1f ps" \
  [llength $swapped] $setup $hold]
report_checks -path_delay max -group_path_count 5 -format end

# The database of this session has lost the router's patches (min-area
# and the like): extract_parasitics drops them. Sign-off's routing check
# counted 18,248 M2 min-area and 6,404 corner-spacing misses on the first
# database written here. So the swaps go onto a fresh copy of the
# database that the fill step wrote before this hook ran.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
set fresh_block [[$fresh getChip] getBlock]
set copied 0
foreach name $swapped {
  set inst [$fresh_block findInst $name]
  set master_name [[[$block findInst $name] getMaster] getName]
  set twin [$fresh findMaster $master_name]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    utl::error FLW 961 "Swap of $name to $master_name cannot be copied to the routed database."
  }
  $inst swapMaster $twin
  incr copied
}
odb::write_db $fresh $eco_out
puts [format "ECO: %d swaps written to %s, a copy of the fill step's database" $copied [file tail $eco_out]]
