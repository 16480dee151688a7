# Global-route estimate of every signal and clock net of a routed database, for rc_fit.py
# (run through ORFS so that the level's configuration sets the platform, libraries and layer RC)

proc fail {message} {
  puts "rc_dump: FAIL, $message"
  exit 1
}

set database $::env(RC_DB)
set dump $::env(RC_DUMP)
set estimate_spef $::env(RC_ESTIMATE_SPEF)
set extra [expr {[info exists ::env(RC_EXTRA)] ? $::env(RC_EXTRA) : ""}]
set layer_rc $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set layer_rc $::env(LAYER_PARASITICS_FILE)
}
foreach file [concat [list $database $layer_rc] $extra] {
  if {![file exists $file]} {
    fail "no file '$file'"
  }
}

# Platform, slow libraries and database
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Layer RC of the flow, and the fitted values on top when checking them
source $layer_rc
if {$extra ne ""} {
  source $extra
}

# The estimate comes from the guides that global routing left in the
# database. A database without them would be estimated from its detailed
# wires or not at all.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  fail "$database holds no global-route guides"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing -spef_file $estimate_spef
if {![file exists $estimate_spef]} {
  fail "the estimate wrote no $estimate_spef (one corner expected)"
}

# Wire C and R of each net from the estimate's SPEF (names are unescaped to
# match the database's)
set channel [open $estimate_spef r]
set capacitance_scale ""
set resistance_scale ""
set names {}
set net ""
set section ""
array set wire_c {}
array set wire_r {}
while {[gets $channel line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] == 0} {
    continue
  }
  set key [lindex $fields 0]
  if {![regexp {^\*[A-Z_]+$} $key]} {
    if {$section eq "RES"} {
      set wire_r($net) [expr {$wire_r($net) + [lindex $fields 3] * $resistance_scale}]
    } elseif {$section eq "NAME_MAP"} {
      dict set names $key [string map {\\ {}} [lindex $fields 1]]
    }
    continue
  }
  set section [string range $key 1 end]
  switch -exact -- $section {
    C_UNIT {
      set capacitance_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3 NF 1e6} [lindex $fields 2]]}]
    }
    R_UNIT {
      set resistance_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]}]
    }
    D_NET {
      set net [lindex $fields 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set net [string map {\\ {}} $net]
      set wire_c($net) [expr {[lindex $fields 2] * $capacitance_scale}]
      set wire_r($net) 0.0
    }
  }
}
close $channel
if {$capacitance_scale eq "" || $resistance_scale eq ""} {
  fail "no units in $estimate_spef"
}

# Routing and cut layers by their index in the technology, which is how
# route_layer_lengths lists them
set columns {}
set index 0
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    lappend columns [list $index [$layer getName] ROUTING]
  } elseif {$type eq "CUT" && [llength $columns] > 0} {
    lappend columns [list $index [$layer getName] CUT]
  }
  incr index
}
while {[lindex $columns end 2] eq "CUT"} {
  set columns [lrange $columns 0 end-1]
}
set dbu [$block getDbUnitsPerMicron]

# Header: source, units of set_layer_rc and the layer RC in force
set output [open $dump w]
puts $output "# database $database"
puts $output "# layer_rc $layer_rc $extra"
puts $output "# routing_layers $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
puts $output [format "# user_units resistance_ohm %g capacitance_ff %g" \
  [sta::resistance_ui_sta 1.0] [expr {[sta::capacitance_ui_sta 1.0] * 1e15}]]
set corner [sta::cmd_scene]
foreach column $columns {
  lassign $column index name type
  set layer [$tech findLayer $name]
  if {$type eq "ROUTING"} {
    puts $output [format "# layer %s resistance_ohm_per_um %.6g capacitance_ff_per_um %.6g" $name \
      [expr {[est::layer_resistance $layer $corner] * 1e-6}] [expr {[est::layer_capacitance $layer $corner] * 1e9}]]
  }
}
set heading {net type pins guides}
foreach column $columns {
  lappend heading [lindex $column 1]
}
lappend heading wire_c_ff wire_r_ohm
puts $output [join $heading "\t"]

# One line a net: route length per routing layer in um, vias per cut layer
set nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set lengths [grt::route_layer_lengths $net]
  set line [list $name [string tolower $type] \
    [expr {[$net getITermCount] + [$net getBTermCount]}] [llength [$net getGuides]]]
  foreach column $columns {
    lassign $column index layer kind
    set value [lindex $lengths $index]
    if {$kind eq "ROUTING"} {
      lappend line [format %.3f [expr {double($value) / $dbu}]]
    } else {
      lappend line $value
    }
  }
  if {[info exists wire_c($name)]} {
    lappend line [format %.5g $wire_c($name)] [format %.5g $wire_r($name)]
  } else {
    lappend line - -
  }
  puts $output [join $line "\t"]
  incr nets
}
close $output
puts "rc_dump: $nets nets, $guided with guides, written to $dump"
