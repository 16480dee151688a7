# Top power grid: rails and M5 straps for the top's own cells, M6 and M7 straps over the whole die, M8 and M9 for power only

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
# global_connect passes over dont-touch cells, so the collar-select buffer is released while it runs
unset_dont_touch [get_cells u_bist_case_buf]
global_connect
set_dont_touch [get_cells u_bist_case_buf]
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells of the west region, channels and east strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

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

# Register files: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid register_files -layers {M4 M5}
