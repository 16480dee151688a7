# Hold buffers of a routed or placed database, grouped by what their chains join
#
#   HB_DB=build/hake_sf/results/asap7/hake_sf/base/4_cts.odb \
#     openroad -no_init -no_splash -exit scripts/hold_buffer_groups.tcl
#
# A chain is a run of cells named hold* (the names that repair_timing gives
# its hold buffers). Each chain is counted once, by the pin that drives its
# first buffer and the pins that its last buffers drive: a port, a flop pin
# with the flop's top module, a slice or macro pin, a clock gate pin or a
# logic cell's pin. The report gives buffers and chains per group, largest
# first. It reports; it judges nothing.

if {![info exists ::env(HB_DB)] || ![file exists $::env(HB_DB)]} {
  puts "hold_buffer_groups: no database (HB_DB)"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(HB_DB)
set block [[$db getChip] getBlock]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[string match hake_slice* $master]} {
      return "slice:[regsub {\[.*} $pin {}]"
    }
    return "macro:$master:[regsub {\[.*} $pin {}]"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return "flop:$pin:[lindex [split [$inst getName] .] 0]"
  }
  if {[string match ICG* $master]} {
    return "clock gate:$pin"
  }
  return "logic:$pin"
}

set total 0
set counted 0
set groups {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  if {$driver ne ""} {
    set from [pin_kind $driver]
  } else {
    set from "port"
    foreach bterm [$net getBTerms] {
      set from "port:[regsub {\[.*} [$bterm getName] {}]"
    }
  }
  set buffers 0
  set frontier [list $inst]
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr buffers
      set out [[$buffer findITerm Y] getNet]
      foreach term [$out getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[is_hold [$term getInst]]} {
          lappend next [$term getInst]
        } else {
          lappend sinks [pin_kind $term]
        }
      }
      foreach bterm [$out getBTerms] {
        lappend sinks "port:[regsub {\[.*} [$bterm getName] {}]"
      }
    }
    set frontier $next
  }
  incr counted $buffers
  set key "$from -> [join [lsort -unique $sinks] {, }]"
  if {![dict exists $groups $key]} {
    dict set groups $key {0 0}
  }
  lassign [dict get $groups $key] chains sum
  dict set groups $key [list [expr {$chains + 1}] [expr {$sum + $buffers}]]
}
if {$counted != $total} {
  puts "hold_buffer_groups: $total hold buffers, but the chains hold $counted (a loop of hold buffers?)"
  exit 1
}
puts "hold_buffer_groups: $total hold buffers in $::env(HB_DB)"
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts [format "%6d buffers %5d chains  %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}
