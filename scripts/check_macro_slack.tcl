#!/bin/sh
# Setup slack into and out of every macro, func mode at SS
# (usage: check_macro_slack.tcl DB SDC [-lib LIB]... [-spef SPEF] [-edit TCL])
# \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set limit 60.0
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "check_macro_slack: FAIL, $message"
  exit 1
}

set arguments $::env(CHECK_ARGS)
lassign $arguments database sdc
set libraries {}
set spef ""
set edit ""
foreach {option value} [lrange $arguments 2 end] {
  switch -- $option {
    -lib {lappend libraries $value}
    -spef {set spef $value}
    -edit {set edit $value}
    default {
      fail "unknown option '$option'"
    }
  }
}
foreach file [concat [list $database $sdc] $libraries $spef] {
  if {![file exists $file]} {
    fail "no file '$file'"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}

# a deliberate fault from tests/cases, to see the check fail
if {$edit ne "" && [catch {source $edit} message]} {
  fail "edit $edit: $message"
}

# Slow corner: the kit's SS views of every Vt in use, the kit's view of each
# fakeram or fakeregfile, and the given views of hardened blocks
set block [ord::get_db_block]
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict set flavours ${flavour}VT 1
  }
}
suppress_message STA 1212
set views {}
foreach flavour [dict keys $flavours] {
  lappend views {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_2*.lib*]
}
set macro_masters {}
foreach inst $macros {
  dict set macro_masters [[$inst getMaster] getName] 1
}
foreach name [dict keys $macro_masters] {
  if {[file exists $platform/lib/NLDM/$name.lib]} {
    lappend views $platform/lib/NLDM/$name.lib
  }
}
foreach file [concat $views $libraries] {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
foreach name [dict keys $macro_masters] {
  if {![llength [get_lib_cells -quiet */$name]]} {
    fail "no Liberty view of $name"
  }
}
if {![llength $macros]} {
  fail "no macro in $database"
}

# Extracted parasitics come with a built tree, so clocks are then propagated
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set ::clock_tree_built 1
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Worst slack on each side of each macro, over its pins that carry a path
set ps [sta::time_sta_ui 1e-12]
set worst_slack 1e30
set worst_place ""
set failures 0
set cells {}
foreach name [dict keys $macro_masters] {
  lappend cells {*}[get_cells -filter "ref_name == $name" *]
}
if {[llength $cells] != [llength $macros]} {
  fail "the timer sees [llength $cells] of [llength $macros] macros"
}
foreach cell [sta::sort_by_full_name $cells] {
  set name [get_full_name $cell]
  set sides [dict create input {} output {}]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    set slack [expr {$slack / $ps}]
    set direction [get_property $pin direction]
    if {![dict exists $sides $direction]} {
      continue
    }
    set worst [dict get $sides $direction]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      dict set sides $direction [list $slack [get_property $pin lib_pin_name]]
    }
  }
  set line {}
  foreach direction {input output} {
    set worst [dict get $sides $direction]
    if {$worst eq ""} {
      lappend line "$direction untimed"
      incr failures
      continue
    }
    lassign $worst slack pin
    lappend line [format "%s %.1f ps (%s)" $direction $slack $pin]
    if {$slack < $limit} {
      incr failures
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_place "$name/$pin"
    }
  }
  puts [format "%-40s %s" $name [join $line ", "]]
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "check_macro_slack: %s, %s worst %.1f ps at %s (at least %.0f ps), %d macros, %d sides short or untimed" \
  $verdict [$block getName] $worst_slack $worst_place $limit [llength $macros] $failures]
exit [expr {$failures > 0}]
