#!/bin/sh
# SLVT share of one level's cells (usage: check_vt_share.tcl DB [-edit TCL])
# \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set limit 25.0

proc fail {message} {
  puts "check_vt_share: FAIL, $message"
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

# Logic cells by Vt: fill, decap and taps are left out, as are macros
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set summary [join [lmap {flavour count} $counts {format "%s %d" $flavour $count}] ", "]
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known Vt, for example [lindex $unknown 0]"
}
if {$total == 0} {
  fail "no logic cells in $database"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "check_vt_share: %s, %s SLVT %.1f%% of %d cells (at most %.0f%%): %s" $verdict \
  [[ord::get_db_block] getName] $share $total $limit $summary]
exit [expr {$verdict ne "PASS"}]
