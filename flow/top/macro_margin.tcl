# The requirements' 60 ps around every macro and slice (func, SS), as extra
# setup uncertainty for the repair after global routing
#
# On the global routes of the build of commit 6ab5c6b's flow, timed as that
# repair saw them, the worst slice pins stood at 5.2 to 69.7 ps, since the
# repair aims at zero; detailed routing then moves a single path by up to
# 57 ps either way (routed slice). The clock pins of the macros and slices,
# which capture the paths into them, and the clock pins of the registers at
# the end of paths out of them that keep less than the target and 100 ps
# more, take MACRO_MARGIN ps on top of the SDC's setup uncertainty while the
# repair runs. flow/top/post_grt.tcl takes it away again before the SDC is
# written. Sourced by flow/top/pre_grt.tcl; propagated clocks and
# placement parasitics serve to pick the registers.

set macro_margin $::env(MACRO_MARGIN)
set setup_uncertainty $::env(ECO_SETUP_UNCERTAINTY)

set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set ::macro_margin_pins {}
set macro_outputs {}
foreach name [dict keys $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend ::macro_margin_pins $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend macro_outputs $pin
      }
    }
  }
}
set macro_clock_count [llength $::macro_margin_pins]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set captures {}
set ports 0
# A search through one pin times the whole design again, so only the
# outputs whose own worst slack is under the bound are searched.
set bound [expr {60 + 100}]
set searched 0
foreach pin $macro_outputs {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > $bound} {
    continue
  }
  incr searched
  foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 20 \
                  -endpoint_path_count 1 -slack_max $bound] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} {
      incr ports
    } else {
      dict set captures [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach clock_pin [dict values $captures] {
  if {[lsearch -exact $::macro_margin_pins $clock_pin] < 0} {
    lappend ::macro_margin_pins $clock_pin
  }
}
set_clock_uncertainty -setup [expr {$setup_uncertainty + $macro_margin}] $::macro_margin_pins
puts [format "FLW: %d of %d macro outputs searched; %d macro clock pins and %d register clock pins take %.1f ps of setup uncertainty for the repair; %d paths end at ports" \
  $searched [llength $macro_outputs] $macro_clock_count [expr {[llength $::macro_margin_pins] - $macro_clock_count}] \
  [expr {$setup_uncertainty + $macro_margin}] $ports]
