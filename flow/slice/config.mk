# ORFS configuration of the slice partition hake_slice

SLICE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
HAKE_ROOT := $(abspath $(SLICE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = hake_slice
export DESIGN_NICKNAME = hake_slice

# Synthesis
# The RTL clock gate is a latch model; synthesis reads the kit's ICG in its place.
SLICE_RTL = $(HAKE_ROOT)/rtl/hake_pkg.sv \
            $(sort $(wildcard $(HAKE_ROOT)/rtl/hake_slice*.sv \
                              $(HAKE_ROOT)/rtl/hake_way*.sv \
                              $(HAKE_ROOT)/rtl/hake_secded_*.sv \
                              $(HAKE_ROOT)/rtl/hake_victim_*.sv \
                              $(HAKE_ROOT)/rtl/hake_init_*.sv)) \
            $(HAKE_ROOT)/flow/common/hake_clock_gate.sv
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HAKE_ROOT)/constraints/hake_slice_flow.sdc
export SLICE_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# RVT first gives RVT flops and clock buffers; LVT serves the critical paths
# and no SLVT is used.
export ASAP7_USE_VT = RVT LVT

# The platform's list is extended here. DFFHQx4 has no scan twin, and the
# platform would overwrite a plain assignment. Scan flops stay usable so that
# repair can size them.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export DONT_USE_CELLS

# Way macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 20
# Hold repair aims 15 ps above zero. The routed hold at FF came out 5 ps
# under the flow's estimate, and the top and flat timing need 5 to 10 ps.
export HOLD_SLACK_MARGIN = 15

# Floorplan
# The outline is fixed so that the top can place four copies. At the first
# synthesis with twelve ways the cells took about 1,490 um2 (about 1,670 with
# scan flops and taps) and the ways 8,427 um2. The core is as wide as two rows
# of three pairs with 14.8 um pin channels, and as tall as 53% needs.
export DIE_AREA = 0 0 151.956 130.14
export CORE_AREA = 1.08 1.08 150.876 129.06
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/repair_place.tcl

# Clock tree
# The macros' clock pins are taken off the net while the tree is built and
# hung on the register tree afterwards. Timing repair waits for that.
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/layer_rc.tcl
export MIN_CLK_ROUTING_LAYER = M4
# The inferred list is BUFx24 alone, which gave more insertion delay (384
# against 369 ps at SS) and 75% more hold buffers than a BUFx12 tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/pre_grt.tcl

# Routed database
# eco.tcl checks the routed slice against its extracted parasitics and
# repairs it only if it misses a slew or capacitance limit, or the hold
# target at FF. Its hold reads about 6 ps above sign-off's, so a target of
# 12 ps and a repair to 18 ps leave sign-off 5 to 10 ps for the top and
# flat timing.
export POST_DENSITY_FILL_TCL = $(SLICE_FLOW)/eco.tcl
export SLICE_FILL_CELLS = $(FILL_CELLS)
export SLICE_ECO_HOLD_TARGET = 12
export SLICE_ECO_HOLD_MARGIN = 18
