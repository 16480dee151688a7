# Layer parasitics of the platform, with the clock wires on their own layers
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, more than twice what M4
# and M5 have. The tree is routed on those two, so it is estimated on them.
set_wire_rc -clock -layers {M4 M5}
