# Bad input for check_vt_share: every third logic cell swapped to its SLVT twin
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    $inst swapMaster [$db findMaster ${stem}SL]
  }
}
