# Hake-SF top level through ORFS: synthesis, floorplan and placement against the slice abstract

BUILD ?= build
TOP_WORK = $(abspath $(BUILD))/hake_sf
TOP_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/base
# Thread counts are pinned: a run repeats exactly only at the same count.
# The detailed router alone gets 14 of the machine's 15 cores.
TOP_CORES ?= 8
TOP_DRT_CORES ?= 14

# -j1: the flow's own targets are run one after another, also under make -j
TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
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
.PHONY: top-cts top-route top-route-repair top-route-margin top-route-detail top-eco top-eco-route
top-cts:
	$(TOP_ORFS) cts

# Routing: the flow's global route and its repair, the repairs on the global
# routes that aim past the limits (flow variant route), then the one
# detailed routing of the top and its finish.
TOP_ROUTE_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/route
top-route: top-route-repair
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-route-detail

top-route-detail:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-orfs-do-5_2_route FLOW_VARIANT=route TOP_CORES=$(TOP_DRT_CORES)
	$(TOP_ORFS) FLOW_VARIANT=route do-5_3_fillcell do-5_route do-5_route.sdc do-finish

# Margins of the repairs before detailed routing. One detailed routing moved
# setup, hold and slew by up to 10 ps against the next on the same netlist,
# so each repair aims past the specification's limit by more than that:
# hold at FF 15 ps in func, 25 ps in shift (the slices' scan_in pins read
# 6.6 ps worse on the extraction than on the flow's estimate); slew at SS
# 224 ps on the estimate against the 320 ps limit (the extraction read
# 1.27 times the estimate on a net across a slice); register and clock gate
# clock pins 52 ps at SS on the estimate against 60 ps at TT (SS reads about
# 1.155 times TT on these pins); hops of the clock chains from the ports at
# most 60 um. Clock delay buffers to take out (port-register skew) can be
# named in TOP_MARGIN_CLOCK_REMOVE; none are by default.
TOP_MARGIN_FUNC_HOLD ?= 15
TOP_MARGIN_SHIFT_HOLD ?= 25
TOP_MARGIN_SLEW ?= 224
TOP_MARGIN_CLOCK_PIN_SLEW ?= 52
TOP_MARGIN_CLOCK_REMOVE ?=
TOP_MARGIN_CLOCK_HOP ?= 60
TOP_ROUTE_ARGS = ECO_BASE_DB=$(TOP_RESULTS)/5_1_grt.odb \
	ECO_SHIFT_DB=$(TOP_ROUTE_RESULTS)/7_1_shift.odb ECO_GRT_DB=$(TOP_ROUTE_RESULTS)/7_3_repair.odb
TOP_MARGIN_ARGS = ECO_MARGIN_SLEW=$(TOP_MARGIN_SLEW) ECO_MARGIN_CLOCK_PIN_SLEW=$(TOP_MARGIN_CLOCK_PIN_SLEW) \
	'ECO_MARGIN_CLOCK_REMOVE=$(TOP_MARGIN_CLOCK_REMOVE)' \
	ECO_MARGIN_CLOCK_HOP=$(TOP_MARGIN_CLOCK_HOP) ECO_MARGIN_CLOCK_BUFFER=BUFx12_ASAP7_75t_R \
	ECO_MARGIN_CLOCK_SMALL=BUFx4_ASAP7_75t_R ECO_MARGIN_STRONG=BUFx16f_ASAP7_75t_R \
	ECO_MARGIN_STRONG_INVERTER=INVx13_ASAP7_75t_R
top-route-repair:
	$(TOP_ORFS) grt
	mkdir -p $(TOP_ROUTE_RESULTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_shift.tcl RUN_LOG_NAME_STEM=7_1_eco_shift $(TOP_ROUTE_ARGS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route $(TOP_ROUTE_ARGS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=7_3_eco_repair $(TOP_ROUTE_ARGS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-route-margin

# The two margin sessions alone, on the repaired global routes
top-route-margin:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_margin.tcl RUN_LOG_NAME_STEM=7_4_margin_clock $(TOP_MARGIN_ARGS) \
	  ECO_MARGIN_MODE=clock ECO_MARGIN_IN=$(TOP_ROUTE_RESULTS)/7_3_repair.odb ECO_MARGIN_OUT=$(TOP_ROUTE_RESULTS)/7_4_clock.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_margin.tcl RUN_LOG_NAME_STEM=7_5_margin_func $(TOP_MARGIN_ARGS) \
	  ECO_MARGIN_MODE=func ECO_MARGIN_HOLD=$(TOP_MARGIN_FUNC_HOLD) \
	  ECO_MARGIN_IN=$(TOP_ROUTE_RESULTS)/7_4_clock.odb ECO_MARGIN_OUT=$(TOP_ROUTE_RESULTS)/7_5_func.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_margin.tcl RUN_LOG_NAME_STEM=7_6_margin_shift $(TOP_MARGIN_ARGS) \
	  ECO_MARGIN_MODE=shift ECO_MARGIN_HOLD=$(TOP_MARGIN_SHIFT_HOLD) \
	  ECO_MARGIN_IN=$(TOP_ROUTE_RESULTS)/7_5_func.odb ECO_MARGIN_OUT=$(TOP_ROUTE_RESULTS)/5_1_grt.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_RESULTS)/5_1_grt.sdc

# ECO on the routed top (eco_fix.tcl) in two rounds, each the repairs that
# its input's own extraction still asks for, then detailed routing of the
# changed nets alone. Round one (make top-eco, flow variant eco) starts
# from the routed top (variant route); round two (make top-eco-final,
# variant final) from round one's layout, since the nets that round one
# routes again change the load of nets beside them and can put a pin that
# it did not touch over the slew limit. Variant final's 6_final is the
# top's final layout.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/eco
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/hake_sf/final
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SLEW ?= 288
TOP_ECO_CLOCK_PIN_SLEW ?= 52
# $(call top_eco_round,input results folder,output variant,func log name,shift log name)
top_eco_round = \
	mkdir -p $(TOP_WORK)/results/asap7/hake_sf/$(2) && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=$(3) $(call top_eco_args,$(1),$(2)) \
	  ECO_FIX_MODE=func ECO_FIX_IN=$(1)/6_final.odb ECO_FIX_OUT=$(TOP_WORK)/results/asap7/hake_sf/$(2)/8_1_func.odb && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=$(4) $(call top_eco_args,$(1),$(2)) \
	  ECO_FIX_MODE=shift ECO_FIX_IN=$(TOP_WORK)/results/asap7/hake_sf/$(2)/8_1_func.odb \
	  ECO_FIX_OUT=$(TOP_WORK)/results/asap7/hake_sf/$(2)/5_1_grt.odb && \
	cp $(1)/6_final.sdc $(TOP_WORK)/results/asap7/hake_sf/$(2)/5_1_grt.sdc && \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-route TOP_ECO_VARIANT=$(2)
top_eco_args = ECO_FIX_BASE=$(1)/6_final.odb ECO_FIX_SPEF=$(1)/6_final.spef \
	ECO_FIX_TOUCHED=$(TOP_WORK)/results/asap7/hake_sf/$(2)/func_nets.txt \
	ECO_FIX_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_FIX_SLEW=$(TOP_ECO_SLEW) ECO_FIX_STRONG=BUFx16f_ASAP7_75t_R ECO_FIX_STRONG_INVERTER=INVx13_ASAP7_75t_R \
	ECO_FIX_CLOCK_PIN_SLEW=$(TOP_ECO_CLOCK_PIN_SLEW) \
	ECO_FIX_CLOCK_SMALL=BUFx4_ASAP7_75t_R
.PHONY: top-eco-final
top-eco:
	$(call top_eco_round,$(TOP_ROUTE_RESULTS),eco,8_1_eco_func,8_2_eco_shift)

top-eco-final:
	$(call top_eco_round,$(TOP_ECO_RESULTS),final,8_3_final_func,8_4_final_shift)

# Detailed routing of the changed nets alone, then fill and the finish.
# The finish's threshold voltage swaps (eco.tcl) of the final layout also
# aim at the flow's margins: TOP_FINAL_SETUP_MARGIN on every path and
# TOP_FINAL_MACRO_SLACK around the macros and slices.
TOP_ECO_VARIANT ?= eco
TOP_FINAL_SETUP_MARGIN ?= 25
TOP_FINAL_MACRO_SLACK ?= 75
TOP_FINISH_ARGS_final = ECO_SETUP_MARGIN=$(TOP_FINAL_SETUP_MARGIN) ECO_MACRO_SLACK=$(TOP_FINAL_MACRO_SLACK)
.PHONY: top-eco-finish
top-eco-route:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-orfs-run FLOW_VARIANT=$(TOP_ECO_VARIANT) TOP_CORES=$(TOP_DRT_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/top/eco_detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-finish TOP_ECO_VARIANT=$(TOP_ECO_VARIANT)

top-eco-finish:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) $(TOP_FINISH_ARGS_$(TOP_ECO_VARIANT)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Timing of the global routes that detailed routing starts from, one corner and mode a session
TOP_ESTIMATES ?= slow:func typical:func fast:func slow:shift fast:shift
.PHONY: top-route-estimate
top-route-estimate:
	for entry in $(TOP_ESTIMATES); do corner=$${entry%%:*}; mode=$${entry#*:}; \
	  $(TOP_ORFS) FLOW_VARIANT=route run RUN_SCRIPT=$(CURDIR)/flow/top/report_estimate.tcl \
	    RUN_LOG_NAME_STEM=estimate_$${mode}_$$corner ESTIMATE_CORNER=$$corner ESTIMATE_MODE=$$mode \
	    ESTIMATE_DB=$(TOP_ROUTE_RESULTS)/5_1_grt.odb ESTIMATE_REPORT=$(TOP_WORK)/estimate_$${mode}_$$corner.txt || exit 1; \
	done
	cat $(foreach entry,$(TOP_ESTIMATES),$(TOP_WORK)/estimate_$(lastword $(subst :, ,$(entry)))_$(firstword $(subst :, ,$(entry))).txt) > $(CURDIR)/runs/hake_sf_route_estimate.txt

# Clock arrivals of the top after the tree and on the final layout, one corner a session
# (entries are flow variant:stage)
TOP_CLOCK_STAGES ?= base:4_cts final:6_final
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
	  IMAGE_DB=$(TOP_FINAL_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/runs/img/hake_sf_route.png
