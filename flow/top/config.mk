# ORFS configuration of the Hake-SF top level

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export HAKE_ROOT := $(abspath $(TOP_FLOW)/../..)

# Design
export DESIGN_NAME = hake_sf
export DESIGN_NICKNAME = hake_sf
export PLATFORM = asap7
export SDC_FILE = $(HAKE_ROOT)/constraints/hake_sf_flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Slice abstract and the top's own macros
SLICE_LEF ?= $(HAKE_ROOT)/build/hake_slice/views/hake_slice.lef
SLICE_LIB_SLOW ?= $(HAKE_ROOT)/build/hake_slice/views/hake_slice_slow.lib
SLICE_LIB_FAST ?= $(HAKE_ROOT)/build/hake_slice/views/hake_slice_fast.lib
# The clock tree hook reads the slice's insertion delay from its slow view
export SLICE_LIB_SLOW
REGISTER_FILES = fakeregfile_64x64 fakeregfile_32x46
REGISTER_FILE_LIBS = $(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(name).lef) $(SLICE_LEF)
# The way macro's Liberty only lets synthesis read the slice RTL that it then skips.
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# GDS_ALLOW_EMPTY is one regular expression. The register files have no
# layout, and the slice's own GDS is merged in.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(HAKE_ROOT)/build/hake_slice/results/asap7/hake_slice/base/6_final.gds

# Corners: synthesis maps at SS, the later stages repair at SS and FF together
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(SLICE_LIB_FAST)
export ASAP7_USE_VT = RVT LVT

# DFFHQx4 has no scan twin. The platform assigns the list itself, so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export DONT_USE_CELLS

# Synthesis
# The slices stay black boxes with their RTL's ports, so synthesis needs no view of them. The RTL
# clock gate gives way to the kit's ICG view.
export VERILOG_FILES ?= $(filter-out $(HAKE_ROOT)/rtl/hake_clock_gate.sv,$(sort $(wildcard $(HAKE_ROOT)/rtl/*.sv))) \
                        $(HAKE_ROOT)/flow/common/hake_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --blackboxed-module hake_slice
export SYNTH_HIERARCHICAL = 0
# Adders are mapped to gates. With the kit's half adders in the netlist,
# hold repair after the tree stopped on their second output (ODB-1200).
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_map.tcl
export TOP_CELL_MAP = $(TOP_FLOW)/cell_map.v

# Floorplan: west region, the 2 x 2 slice array with its channels, east strip
export WEST_REGION_WIDTH = 47.52
export EAST_STRIP_WIDTH = 12.96
export EAST_PIN_SPAN = 60.0
export CHANNEL_LIMIT = 12.0
export CORE_MARGIN = 2.16
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
# The core is rounded up to whole sites and rows, and the east strip takes the spare width.
CORE_SIZE := $(shell echo $(SLICE_SIZE) | awk '{w = $(WEST_REGION_WIDTH) + 2 * $$1 + $(CHANNEL_LIMIT) + $(EAST_STRIP_WIDTH); \
  h = 2 * $$2 + $(CHANNEL_LIMIT); printf "%.3f %.3f", 0.054 * int(w / 0.054 + 0.999), 0.27 * int(h / 0.27 + 0.999)}')
export CORE_AREA = $(shell echo $(CORE_SIZE) | awk '{m = $(CORE_MARGIN); printf "%.3f %.3f %.3f %.3f", m, m, m + $$1, m + $$2}')
export DIE_AREA = $(shell echo $(CORE_SIZE) | awk '{m = $(CORE_MARGIN); printf "0 0 %.3f %.3f", $$1 + 2 * m, $$2 + 2 * m}')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SCAN_TCL ?= $(HAKE_ROOT)/flow/common/scan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Without padding the logic next to the slices' pins settled at up to 90 %
# of its bins, and detailed routing left 20,365 violations there after two
# passes.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/keepouts.tcl
# The registers are held in their parts during the timing-driven placement,
# u_east's in a block of this height at the middle of the east strip. The
# placement without pins leaves most of them within these 150 um already.
export EAST_BLOCK_HEIGHT = 150
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/flop_guide.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/flop_release.tcl
# With the stock settings global placement diverged in every build. Its
# second timing-driven repair came at an overflow of 0.2 and swapped about
# 5,000 buffers while the density penalty was already high, and the
# routability mode restarted each pass from the first iteration. With the
# repair at 0.40 and the routability mode off it converges to 0.10.
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {64 40}
# Repair after global placement can put a long-wire repeater over a slice,
# out of the legalizer's default reach of a row (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pin_sides.tcl

# Clock tree
# The register files leave the clock net while the tree is built and hang on
# the register tree afterwards. The slices stay block sinks, which the tree
# builder drives early by the insertion delay of their views. The SDC is read
# again once the tree is built, so the port budgets follow it.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Buffers of the tree's trunks at most 60 um apart, and no hop of a slice's
# own clock chain longer than 50 um: with the builder's own spacing, 596
# pins of the clock network read over 60 ps of slew at TT after the tree.
export CTS_BUF_DISTANCE = 60
export SLICE_CLOCK_HOP = 50
# Hold margin of the repairs after the tree and after global routing. The
# margins against detailed routing (15 ps in func, 25 ps in shift) are
# added on the final global routes (flow/top/eco_margin.tcl), so 10 ps
# serves here. At 20 ps the tree stage's repair put in 5,970 hold buffers,
# 2,177 of them on scan links that met hold without the margin.
export HOLD_SLACK_MARGIN = 10

# Routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
# Slew repair on the ECO's global routes (eco_repair.tcl): margin in
# percent and the longest wire a driver keeps, in um
export ECO_SLEW_MARGIN = 30
export ECO_MAX_WIRE = 250
# Extra setup uncertainty at the ends of the paths around macros for the
# repair after global routing: the 60 ps target and 20 ps for the way
# detailed routing moves a path (flow/top/macro_margin.tcl)
export MACRO_MARGIN = 80

# Repair of the routed top on its extracted wires: threshold voltage swaps
# only, with the 60 ps target around a macro (and 5 ps for the difference
# between this extraction and sign-off's) as extra setup uncertainty at the
# ends of those paths; 35 ps is the func SDC's own setup uncertainty.
export POST_DENSITY_FILL_TCL = $(TOP_FLOW)/eco.tcl
export ECO_MACRO_SLACK = 65
export ECO_SETUP_UNCERTAINTY = 35

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
export SKIP_REPORT_METRICS = 1
