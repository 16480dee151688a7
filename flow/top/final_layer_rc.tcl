# M8 and M9 carry only power. The platform gives them no resistance, which
# stops the final report's drop analysis (PSM-0021), so they get the
# extraction rules' sheet resistance here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
