# Way macros off the clock net while the tree is built

# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers that face them. Their pins are hung on the
# register tree again in post_cts.tcl.
set clock_net [[ord::get_db_block] findNet clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 921 "[$inst getName]/clk is not on the clock net clk."
  }
  $pin disconnect
}
