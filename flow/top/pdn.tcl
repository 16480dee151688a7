# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells of the west region, channels and east strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Slice row centres
# Sign-off's drop analysis feeds a block at the middle of each supply pin
# strap. An M6 pair crosses each row of slices there, so that a slice's
# current does not first run 3 to 10 um along its 0.12 um M5 pins.
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set slice_rows [lsort -unique -real [lmap inst [get_cells u_slice_*] {
  set box [[$block findInst [get_full_name $inst]] getBBox]
  ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}]]
foreach row $slice_rows {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -number_of_straps 1 \
    -offset [expr {$row - $core_bottom - 0.192}]
}

# Straps over everything
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
# M8 and M9 carry nothing else. At a 5.4 um pitch every 16 um bump pad
# covers straps of its rail; at 21.6 um eleven of 71 pads covered none.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays above M6 stand closer than the deck allows, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M5 supply straps meet the M6 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hake_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}
# M7 stands on every second pin strap of each rail, in the slice's own frame
# (first VDD strap centred at x 1.572 um, VSS at 1.38 + 5.4 k um). The die's
# M7 straps give way over the slices.
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 4.664 -pitch 10.8 -offset 1.572 -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

# Register files
# These are fed at the middle of their M4 rails too. M5 at half the top's
# pitch puts a pair on the centre line, and M6 at 2.7 um brings every rail
# within 1.4 um of an M6 strap.
foreach cell {fakeregfile_64x64 fakeregfile_32x46} {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $cell] getWidth]]
  define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
  add_pdn_stripe -grid $cell -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -starts_with POWER \
    -offset [expr {fmod($width / 2 - 0.096, 2.7)}]
  add_pdn_stripe -grid $cell -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M6}
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch 0.078
}
