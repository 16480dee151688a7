# Layer parasitics of the platform, with the clock wires on the layers they take

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The top's tree crosses the
# slices on M5 and M6, which have about 12 to 19.
set_wire_rc -clock -layers {M5 M6}

