# Layer parasitics of the platform, with the clock wires on the layers they take

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The top's tree crosses the
# slices on M5 and M6, which have about 12 to 19.
set_wire_rc -clock -layers {M5 M6}


# The global routes' estimate takes layer values fitted to the routed top's
# own extraction (route_rc.tcl, make rc-compare RC_LEVEL=top). There M7
# carried 1.46 times the platform's capacitance per um, M4 1.12 times, and
# M2 0.72 times its resistance; nets of 100 to 200 um read 1.15 times the
# estimate's capacitance at the median.
source $::env(HAKE_ROOT)/flow/top/route_rc.tcl
