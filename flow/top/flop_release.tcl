# Registers released after global placement (see flop_guide.tcl)
foreach inst $::held_registers {
  $inst setPlacementStatus PLACED
}
utl::info FLW 941 "Registers released: [llength $::held_registers]"
