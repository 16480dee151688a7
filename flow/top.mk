# Hake-SF top level through ORFS: synthesis, floorplan and placement against the slice abstract

BUILD ?= build
TOP_WORK = $(abspath $(BUILD))/hake_sf
TOP_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/base
# Thread counts are pinned: a run repeats exactly only at the same count.
# The detailed router alone gets 14 of the machine's 15 cores.
TOP_CORES ?= 8
TOP_DRT_CORES ?= 14

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	$(foreach name,SLICE_LEF SLICE_LIB_SLOW SLICE_LIB_FAST VERILOG_FILES SCAN_TCL,$(if $($(name)),$(name)='$($(name))'))

.PHONY: top-netlist top-synth top-floorplan top-place top-clean

# Netlist alone, with the slices as black boxes
top-netlist:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# From here on the slice abstract must exist
top-synth: top-netlist
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	ln -sf $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/place_report.tcl RUN_LOG_NAME_STEM=3_report run
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/place_image.tcl RUN_LOG_NAME_STEM=3_image TOP_IMAGE=$(TOP_WORK)/hake_sf_place.png run

top-clean:
	rm -rf $(TOP_WORK)

# Any other ORFS target of the top, for example: make top-orfs-clean_place
top-orfs-%:
	$(TOP_ORFS) $*

# Clock tree, routing and the final database with its GDS and SPEF
.PHONY: top-cts top-route top-final
top-cts:
	$(TOP_ORFS) cts

# Global routing, the ECO on the global routes, detailed routing of the
# ECO's layout (flow variant eco), then the repair on its extracted wires
# and detailed routing again (flow variant post)
top-route:
	$(TOP_ORFS) grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-orfs-do-5_2_route FLOW_VARIANT=eco TOP_CORES=$(TOP_DRT_CORES)
	$(TOP_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-post
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-orfs-do-5_2_route FLOW_VARIANT=post TOP_CORES=$(TOP_DRT_CORES)

top-final:
	$(TOP_ORFS) FLOW_VARIANT=post run RUN_SCRIPT=$(CURDIR)/flow/top/post_unblock.tcl RUN_LOG_NAME_STEM=8_4_unblock \
	  UNBLOCK_DB=$(TOP_FINAL_RESULTS)/5_2_route.odb
	$(TOP_ORFS) FLOW_VARIANT=post do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Last repair on the finished layout of flow variant post (eco_fix.tcl):
# two clock delay buffers on the east side's branch taken out (clk port
# skew), a buffer of its own at register clock pins over 60 ps at SS, a
# smaller input at clock buffers over 288 ps, the strongest buffer at
# drivers of pins over 288 ps at SS, hold in
# func and in shift with a 10 ps margin on that layout's own extraction,
# then an incremental global route of the changed nets. Its 5_1_grt, with
# every wire destroyed and the guides kept, starts the flow variant fix,
# whose 6_final is the top's final layout.
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/fix
TOP_FIX_HOLD_MARGIN ?= 10
TOP_FIX_SLEW ?= 288
TOP_FIX_CLOCK_PIN_SLEW ?= 60
TOP_FIX_CLOCK_REMOVE ?= delaybuf_19_clk delaybuf_3_clk
TOP_FIX_ARGS = ECO_FIX_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef ECO_FIX_TOUCHED=$(TOP_FIX_RESULTS)/func_nets.txt \
	ECO_FIX_HOLD_MARGIN=$(TOP_FIX_HOLD_MARGIN) ECO_FIX_SLEW=$(TOP_FIX_SLEW) \
	'ECO_FIX_CLOCK_REMOVE=$(TOP_FIX_CLOCK_REMOVE)' ECO_FIX_STRONG=BUFx16f_ASAP7_75t_R \
	ECO_FIX_CLOCK_PIN_SLEW=$(TOP_FIX_CLOCK_PIN_SLEW) ECO_FIX_CLOCK_BUFFER=BUFx12_ASAP7_75t_R \
	ECO_FIX_CLOCK_SMALL=BUFx4_ASAP7_75t_R
.PHONY: top-fix top-fix-eco top-fix-func top-fix-shift top-fix-route top-fix-final
top-fix: top-fix-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-fix-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-fix-final

top-fix-eco: top-fix-shift

top-fix-func:
	mkdir -p $(TOP_FIX_RESULTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=9_1_fix_func $(TOP_FIX_ARGS) \
	  ECO_FIX_MODE=func ECO_FIX_IN=$(TOP_FINAL_RESULTS)/6_final.odb ECO_FIX_OUT=$(TOP_FIX_RESULTS)/9_1_func.odb

# The shift session alone, on the func session's database:
# make top-fix-shift TOP_FIX_FROM=shift
top-fix-shift: $(if $(filter shift,$(TOP_FIX_FROM)),,top-fix-func)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=9_2_fix_shift $(TOP_FIX_ARGS) \
	  ECO_FIX_MODE=shift ECO_FIX_IN=$(TOP_FIX_RESULTS)/9_1_func.odb ECO_FIX_OUT=$(TOP_FIX_RESULTS)/5_1_grt.odb
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_FIX_RESULTS)/5_1_grt.sdc

top-fix-route:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-orfs-do-5_2_route FLOW_VARIANT=fix TOP_CORES=$(TOP_DRT_CORES)

top-fix-final:
	$(TOP_ORFS) FLOW_VARIANT=fix do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# ECO on the flow's global routes: the APB tree's delay and hold in shift
# (eco_shift.tcl), clock leaf splits and lifts, slew and hold repair and a
# new global route (eco_route.tcl), slew repair on those routes
# (eco_repair.tcl). Its 5_1_grt starts the flow variant eco.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/eco
TOP_ECO_ARGS = ECO_BASE_DB=$(TOP_RESULTS)/5_1_grt.odb \
	ECO_SHIFT_DB=$(TOP_ECO_RESULTS)/7_1_shift.odb ECO_GRT_DB=$(TOP_ECO_RESULTS)/5_1_grt.odb
.PHONY: top-eco
top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_shift.tcl RUN_LOG_NAME_STEM=7_1_eco_shift $(TOP_ECO_ARGS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route $(TOP_ECO_ARGS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=7_3_eco_repair $(TOP_ECO_ARGS)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ECO_RESULTS)/5_1_grt.sdc

# Repair on the routed ECO's extracted wires (eco_post.tcl): clock drivers,
# slew and hold in func, hold in shift, then a new global route of every
# net with its own slew rounds and a hold repair on its estimate. Its
# 5_1_grt starts the flow variant post, whose 6_final is the top's final
# layout.
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/post
# Hold margin in ps at both repair corners. The slice's repair of its routed
# database aimed 6 ps over its target, and the routed slice then read its
# target within 1 ps. Here the whole top is routed again: at 15 ps in both
# modes the whole run at commit 5305ab4 read shift hold at FF -1.3 ps on
# one endpoint, with the flow's extraction reading that path 6.6 ps better
# than sign-off's, so shift takes 25 ps. The endpoints under 15 ps at FF in
# the whole run at a01fd15 kept at least 177 ps of setup at SS in func.
# Slew margin in percent under the libraries' 320 ps limit: on the layout
# of 5305ab4 wire21765/A went from under 288 ps (10 %) before the new
# global routes to 441.8 ps after them, so 15 %; nets across a block from
# 200 ps, since a new route may take them off M6. Clock pins: the one pin
# over 60 ps at TT there read 63.2 ps at TT and 73.0 ps at SS (1.155 to
# one), and the new global route moves the leaves' wires, so 52 ps at SS
# (45 ps at TT). On the new routes' estimate, which read 260.8 ps where
# sign-off later read 330.5 ps on a like route across a slice (place13980/A,
# 1.27 to one), 240 ps stands for about 305 ps; a driver is swapped only
# where the estimate gives it 80 ps of hold slack or more, and the hold
# repair there aims at 10 ps.
TOP_POST_SHIFT_HOLD_MARGIN ?= 25
TOP_POST_FUNC_HOLD_MARGIN ?= 15
TOP_POST_SLEW_MARGIN ?= 15
TOP_POST_CLOCK_SLEW ?= 52
TOP_POST_BLOCK_SLEW ?= 200
TOP_POST_ROUTE_SLEW ?= 240
TOP_POST_ROUTE_HOLD ?= 80
TOP_POST_ROUTE_HOLD_MARGIN ?= 10
TOP_POST_ARGS = ECO_POST_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	ECO_POST_SLEW_MARGIN=$(TOP_POST_SLEW_MARGIN) ECO_POST_CLOCK_SLEW=$(TOP_POST_CLOCK_SLEW) \
	ECO_POST_BLOCK_SLEW=$(TOP_POST_BLOCK_SLEW) ECO_POST_ROUTE_SLEW=$(TOP_POST_ROUTE_SLEW) \
	ECO_POST_ROUTE_HOLD=$(TOP_POST_ROUTE_HOLD) ECO_POST_ROUTE_HOLD_MARGIN=$(TOP_POST_ROUTE_HOLD_MARGIN) \
	ECO_POST_SLEW_LIMIT=320 ECO_POST_GRT_ROUNDS=2 ECO_POST_REPEATER=BUFx12f_ASAP7_75t_R ECO_POST_REPEATER_STRONG=BUFx16f_ASAP7_75t_R
.PHONY: top-post top-post-func top-post-shift top-post-route
top-post: top-post-route

top-post-func:
	mkdir -p $(TOP_FINAL_RESULTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_post.tcl RUN_LOG_NAME_STEM=8_1_post_func $(TOP_POST_ARGS) \
	  ECO_POST_HOLD_MARGIN=$(TOP_POST_FUNC_HOLD_MARGIN) ECO_POST_MODE=func ECO_POST_IN=$(TOP_ECO_RESULTS)/6_final.odb ECO_POST_OUT=$(TOP_FINAL_RESULTS)/8_1_func.odb

top-post-shift: top-post-func
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_post.tcl RUN_LOG_NAME_STEM=8_2_post_shift $(TOP_POST_ARGS) \
	  ECO_POST_HOLD_MARGIN=$(TOP_POST_SHIFT_HOLD_MARGIN) ECO_POST_MODE=shift ECO_POST_IN=$(TOP_FINAL_RESULTS)/8_1_func.odb ECO_POST_OUT=$(TOP_FINAL_RESULTS)/8_2_shift.odb

# The route session alone, on the other two sessions' database:
# make top-post-route TOP_POST_FROM=route
top-post-route: $(if $(filter route,$(TOP_POST_FROM)),,top-post-shift)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_post.tcl RUN_LOG_NAME_STEM=8_3_post_route $(TOP_POST_ARGS) \
	  ECO_POST_MODE=route ECO_POST_IN=$(TOP_FINAL_RESULTS)/8_2_shift.odb ECO_POST_OUT=$(TOP_FINAL_RESULTS)/5_1_grt.odb
	cp $(TOP_ECO_RESULTS)/5_1_grt.sdc $(TOP_FINAL_RESULTS)/5_1_grt.sdc

# Timing of the route ECO's global routes, one corner and mode a session
TOP_ESTIMATES ?= slow:func typical:func fast:func slow:shift fast:shift
.PHONY: top-eco-estimate
top-eco-estimate:
	for entry in $(TOP_ESTIMATES); do corner=$${entry%%:*}; mode=$${entry#*:}; \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/report_estimate.tcl \
	    RUN_LOG_NAME_STEM=estimate_$${mode}_$$corner ESTIMATE_CORNER=$$corner ESTIMATE_MODE=$$mode \
	    ESTIMATE_DB=$(TOP_ECO_RESULTS)/5_1_grt.odb ESTIMATE_REPORT=$(TOP_WORK)/estimate_$${mode}_$$corner.txt || exit 1; \
	done
	cat $(foreach entry,$(TOP_ESTIMATES),$(TOP_WORK)/estimate_$(lastword $(subst :, ,$(entry)))_$(firstword $(subst :, ,$(entry))).txt) > $(CURDIR)/runs/hake_sf_eco_estimate.txt

# Clock arrivals of the top after the tree and on the final layout, one corner a session
# (entries are flow variant:stage)
TOP_CLOCK_STAGES ?= base:4_cts fix:6_final
.PHONY: top-clock-report
top-clock-report:
	for entry in $(TOP_CLOCK_STAGES); do variant=$${entry%%:*}; stage=$${entry#*:}; \
	  for corner in slow typical fast; do \
	    $(TOP_ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/top/report_clock.tcl \
	      RUN_LOG_NAME_STEM=report_clock_$${stage}_$$corner TOP_CLOCK_STAGE=$$stage TOP_CLOCK_CORNER=$$corner || exit 1; \
	done; done

# Picture of the routed top for its run record
.PHONY: top-route-image
top-route-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_image.tcl RUN_LOG_NAME_STEM=route_image \
	  IMAGE_DB=$(TOP_FIX_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/runs/img/hake_sf_route.png
