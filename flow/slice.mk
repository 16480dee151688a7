# Slice partition hake_slice through ORFS, under build/hake_slice/

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SLICE_WORK = $(SLICE_ROOT)/build/hake_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/hake_slice/base
SLICE_CORES ?= 4
SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_ROOT)/flow/slice/config.mk \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) $(SLICE_ORFS_ARGS)

.PHONY: slice-synth slice-floorplan slice-place slice-place-report
slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan:
	$(SLICE_ORFS) floorplan

slice-place:
	$(SLICE_ORFS) place

# Restart from a changed stage, for example: make slice-orfs-clean_place
slice-orfs-%:
	$(SLICE_ORFS) $*

# Run record of the placement: report excerpt and layout picture under runs/
slice-place-report: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=report_place
	klayout -zz -r $(SLICE_ROOT)/flow/common/layout_image.py \
	  -rd design=$(SLICE_RESULTS)/3_place.def -rd png=$(SLICE_ROOT)/runs/img/hake_slice_place.png \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef"

# Floorplan and scan targets on the placed slice, and once on a spoilt copy
SLICE_CHECK = cd $(SLICE_ROOT) && CHECK_FLOORPLAN=$(SLICE_RESULTS)/2_floorplan.odb \
  CHECK_PLACED=$(SLICE_RESULTS)/3_place.odb CHECK_CONFIG=flow/slice/config.mk
.PHONY: slice-check-floorplan slice-check-floorplan-fails
slice-check-floorplan: slice-place
	$(SLICE_CHECK) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-check-floorplan-fails: slice-place
	-$(SLICE_CHECK) CHECK_EDIT=tests/cases/check_floorplan_rotated_way.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_WORK)/check_floorplan_fails.log
	cat $(SLICE_WORK)/check_floorplan_fails.log
	grep -q "^FAIL  orientation" $(SLICE_WORK)/check_floorplan_fails.log
	grep -q "^FAIL  pin_sides" $(SLICE_WORK)/check_floorplan_fails.log
