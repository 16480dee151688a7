# Register files and slices off the clock while the tree is built

# The tree builder gives block sinks a tree of their own and balances it
# against the register tree with chains of delay buffers. With the slices'
# own insertion delay on that tree, the registers' mean arrival came out at
# 966 ps, 24 delay buffers deep. The register files are hung on the
# register tree again in post_cts.tcl, and each slice on an early tap of it.
set block [ord::get_db_block]
set ::register_file_clocks {}
set ::slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master] && $master ne "hake_slice"} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "[$inst getName]/[[$pin getMTerm] getName] has no net."
    }
    set entry [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    if {$master eq "hake_slice"} {
      lappend ::slice_clocks $entry
    } else {
      lappend ::register_file_clocks $entry
    }
    $pin disconnect
  }
}
utl::info FLW 931 "Clock pins taken off the tree: [llength $::register_file_clocks] of register files, [llength $::slice_clocks] of slices"
if {[llength $::register_file_clocks] != 6 || [llength $::slice_clocks] != 4} {
  utl::error FLW 932 "Expected a read and a write clock on each of three register files and one clock on each of four slices."
}
