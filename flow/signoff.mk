# Both levels from a clean checkout to GDS, then sign-off and the own checks
#
# make -j 3 signoff runs the steps that do not depend on each other side by
# side: the top's netlist while the slice is built, the slice's whole run
# while the top is placed, routed and repaired, and flat timing, the clock
# reports, the own checks and the hand-off views beside the top's whole run.
# The thread counts below are pinned, and at most 15 threads run at once.
# Every step's start, end and thread count go to $(STEP_LOG).

STEP_LOG = $(BUILD)/signoff_steps.txt
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8

# $(call step,name,threads,command): the command, logged
step = @mkdir -p $(BUILD); start=$$(date -u +%FT%TZ); echo "== $(1) started $$start ($(2) threads)"; \
  if $(3); then status=0; else status=$$?; fi; \
  echo "$(1) $$start $$(date -u +%FT%TZ) $(2) $$status" >> $(STEP_LOG); \
  echo "== $(1) ended with status $$status"; exit $$status

.PHONY: signoff signoff-slice signoff-top signoff-steps
signoff: signoff-slice signoff-top flat-timing-step check-all-step \
  slice-clock-report-step top-clock-report-step top-route-image-step handoff-step
	@echo "signoff: every step ran to its end"
	@cat $(STEP_LOG)

# Slice
signoff-steps/slice-final:
	$(call step,slice-final,$(SLICE_CORES),$(MAKE) --no-print-directory slice-final)

signoff-steps/slice-views: signoff-steps/slice-final
	$(call step,slice-views,1,$(MAKE) --no-print-directory slice-views)

slice-clock-report-step: signoff-steps/slice-final
	$(call step,slice-clock-report,1,$(MAKE) --no-print-directory slice-clock-report)

signoff-slice: signoff-steps/slice-views
	$(call step,signoff-slice,$(SIGNOFF_SLICE_JOBS),signoff run signoff/hake_slice.toml -j $(SIGNOFF_SLICE_JOBS))

# Top
signoff-steps/top-netlist:
	$(call step,top-netlist,1,$(MAKE) --no-print-directory top-netlist)

signoff-steps/top-place: signoff-steps/top-netlist signoff-steps/slice-views
	$(call step,top-place,$(TOP_CORES),$(MAKE) --no-print-directory top-place)

signoff-steps/top-cts: signoff-steps/top-place
	$(call step,top-cts,$(TOP_CORES),$(MAKE) --no-print-directory top-cts)

signoff-steps/top-route-repair: signoff-steps/top-cts
	$(call step,top-route-repair,$(TOP_CORES),$(MAKE) --no-print-directory top-route-repair)

signoff-steps/top-route: signoff-steps/top-route-repair
	$(call step,top-route,$(TOP_DRT_CORES),$(MAKE) --no-print-directory top-route-detail)

signoff-steps/top-eco: signoff-steps/top-route
	$(call step,top-eco,$(TOP_DRT_CORES),$(MAKE) --no-print-directory top-eco)

signoff-steps/top-eco-final: signoff-steps/top-eco
	$(call step,top-eco-final,$(TOP_DRT_CORES),$(MAKE) --no-print-directory top-eco-final)

top-clock-report-step: signoff-steps/top-eco-final
	$(call step,top-clock-report,1,$(MAKE) --no-print-directory top-clock-report)

top-route-image-step: signoff-steps/top-eco-final
	$(call step,top-route-image,1,$(MAKE) --no-print-directory top-route-image)

signoff-top: signoff-steps/top-eco-final signoff-slice
	$(call step,top-power-sources,1,$(MAKE) --no-print-directory top-power-sources)
	$(call step,signoff-top,$(SIGNOFF_TOP_JOBS),signoff run signoff/hake_sf.toml -j $(SIGNOFF_TOP_JOBS))

flat-timing-step: signoff-steps/top-eco-final
	$(call step,flat-timing,$(FLAT_JOBS),$(MAKE) --no-print-directory flat-timing)

handoff-step: signoff-steps/top-eco-final
	$(call step,handoff,1,$(MAKE) --no-print-directory handoff)

check-all-step: signoff-steps/top-eco-final
	$(call step,check-all,1,$(MAKE) --no-print-directory -f flow/checks.mk check-all)

.PHONY: signoff-steps/slice-final signoff-steps/slice-views signoff-steps/top-netlist \
  signoff-steps/top-place signoff-steps/top-cts signoff-steps/top-route-repair signoff-steps/top-route \
  signoff-steps/top-eco signoff-steps/top-eco-final slice-clock-report-step top-clock-report-step top-route-image-step \
  flat-timing-step check-all-step handoff-step
