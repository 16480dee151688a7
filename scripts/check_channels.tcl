#!/bin/sh
# Channels between the placed slices of the top (usage: check_channels.tcl DB [-edit TCL])
# \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set limit 12.0
set slice_master hake_slice
set slice_count 4

proc fail {message} {
  puts "check_channels: FAIL, $message"
  exit 1
}

set arguments $::env(CHECK_ARGS)
set database [lindex $arguments 0]
set edit ""
if {[lindex $arguments 1] eq "-edit"} {
  set edit [lindex $arguments 2]
}
if {$database eq "" || ![file exists $database]} {
  fail "no database '$database'"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}

# a deliberate fault from tests/cases, to see the check fail
if {$edit ne "" && [catch {source $edit} message]} {
  fail "edit $edit: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  lappend slices $inst
}
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] placed $slice_master instances, not $slice_count"
}

# A channel lies between two slices that face each other across a gap,
# side by side (vertical channel) or one above the other (horizontal)
set channels {}
set widest 0
foreach first $slices {
  foreach second $slices {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_y > 0} {
      set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set kind vertical
    } elseif {$overlap_x > 0} {
      set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      set kind horizontal
    } else {
      continue
    }
    lappend channels [format "%s %s-%s %.3f um" $kind [$first getName] [$second getName] [expr {double($gap) / $dbu}]]
    set widest [expr {max($widest, $gap)}]
  }
}
if {![llength $channels]} {
  fail "no two slices face each other"
}

set verdict [expr {$widest <= round($limit * $dbu) ? "PASS" : "FAIL"}]
puts [format "check_channels: %s, widest %.3f um (at most %.0f um): %s" $verdict \
  [expr {double($widest) / $dbu}] $limit [join $channels ", "]]
exit [expr {$verdict ne "PASS"}]
