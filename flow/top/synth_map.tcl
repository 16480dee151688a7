# Wrapper mapping ahead of synthesis

# slang names each wrapper instance's module apart, so give them back one name for the map
foreach wrapper {hake_clock_mux} {
  foreach module [tee -q -s result.string select -list-mod "${wrapper}\$*"] {
    chtype -map $module $wrapper
  }
}
hierarchy -top $::env(DESIGN_NAME)
techmap -map $::env(TOP_CELL_MAP)

# The slices are black boxes of their abstract, so their instances carry no parameters
set names {}
foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} [tee -q -s result.string dump t:hake_slice]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:hake_slice
}
