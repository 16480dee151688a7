# Own checks of the targets that signoff does not measure, each also run once on a bad input
# (make -f flow/checks.mk check-all, or the single targets below)

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
CHECK_WORK = $(BUILD)/checks

# Each level's final database, or its placed one until the flow gets there
CHECK_SLICE_RESULTS = $(BUILD)/hake_slice/results/asap7/hake_slice/base
CHECK_TOP_RESULTS = $(BUILD)/hake_sf/results/asap7/hake_sf/final
CHECK_SLICE_DB ?= $(firstword $(wildcard $(CHECK_SLICE_RESULTS)/6_final.odb) $(CHECK_SLICE_RESULTS)/3_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.odb) $(CHECK_TOP_RESULTS)/3_place.odb)
CHECK_SLICE_SPEF ?= $(wildcard $(CHECK_SLICE_RESULTS)/6_final.spef)
CHECK_TOP_SPEF ?= $(wildcard $(CHECK_TOP_RESULTS)/6_final.spef)
CHECK_SLICE_LIB ?= $(BUILD)/hake_slice/views/hake_slice_slow.lib

CHECK_TARGETS = check-vt check-macro-slack check-channels check-scan check-four-state
CHECK_FAIL_TARGETS = $(addsuffix -fails,$(CHECK_TARGETS))

.PHONY: check-all $(CHECK_TARGETS) $(CHECK_FAIL_TARGETS)

# Every target runs to its end; the last line counts them
check-all:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS) $(CHECK_FAIL_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$target FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SLVT share at each level
check-vt:
	@status=0; \
	scripts/check_vt_share.tcl $(CHECK_SLICE_DB) || status=1; \
	scripts/check_vt_share.tcl $(CHECK_TOP_DB) || status=1; \
	exit $$status

# Setup slack around every macro, func mode at SS
check-macro-slack:
	@status=0; \
	scripts/check_macro_slack.tcl $(CHECK_SLICE_DB) constraints/hake_slice_func.sdc \
	  $(if $(CHECK_SLICE_SPEF),-spef $(CHECK_SLICE_SPEF)) || status=1; \
	scripts/check_macro_slack.tcl $(CHECK_TOP_DB) constraints/hake_sf_func.sdc -lib $(CHECK_SLICE_LIB) \
	  $(if $(CHECK_TOP_SPEF),-spef $(CHECK_TOP_SPEF)) || status=1; \
	exit $$status

# Channels between the slices at the top
check-channels:
	@scripts/check_channels.tcl $(CHECK_TOP_DB)

# Scan shift through every chain: the slice alone, then the top with its four slices
check-scan:
	@status=0; \
	scripts/scan_shift_sim.sh $(CHECK_WORK)/scan/hake_slice $(CHECK_SLICE_DB) || status=1; \
	scripts/scan_shift_sim.sh $(CHECK_WORK)/scan/hake_sf $(CHECK_TOP_DB) $(CHECK_SLICE_DB) || status=1; \
	exit $$status

# No control output unknown after reset, from the RTL
check-four-state:
	@scripts/four_state_sim.sh $(CHECK_WORK)/four_state/rtl

# The same scripts on their bad inputs: each target passes only if its script
# fails there, and for the planted reason
check-vt-fails:
	@mkdir -p $(CHECK_WORK)
	@! scripts/check_vt_share.tcl $(CHECK_SLICE_DB) -edit tests/cases/check_vt_share_slvt.tcl \
	  > $(CHECK_WORK)/vt_fails.log 2>&1
	@tail -1 $(CHECK_WORK)/vt_fails.log
	@grep -q "^check_vt_share: FAIL, hake_slice SLVT" $(CHECK_WORK)/vt_fails.log

check-macro-slack-fails:
	@mkdir -p $(CHECK_WORK)
	@! scripts/check_macro_slack.tcl $(CHECK_SLICE_DB) constraints/hake_slice_func.sdc \
	  -edit tests/cases/check_macro_slack_swapped_ways.tcl > $(CHECK_WORK)/macro_slack_fails.log 2>&1
	@tail -1 $(CHECK_WORK)/macro_slack_fails.log
	@grep -q "^check_macro_slack: FAIL, hake_slice worst" $(CHECK_WORK)/macro_slack_fails.log

check-channels-fails:
	@mkdir -p $(CHECK_WORK)
	@! scripts/check_channels.tcl $(CHECK_TOP_DB) -edit tests/cases/check_channels_wide.tcl \
	  > $(CHECK_WORK)/channels_fails.log 2>&1
	@tail -1 $(CHECK_WORK)/channels_fails.log
	@grep -q "^check_channels: FAIL, widest" $(CHECK_WORK)/channels_fails.log

check-scan-fails:
	@mkdir -p $(CHECK_WORK)
	@! scripts/scan_shift_sim.sh -edit tests/cases/scan_shift_swapped_inputs.tcl \
	  $(CHECK_WORK)/scan/hake_slice_fails $(CHECK_SLICE_DB) > $(CHECK_WORK)/scan_fails.log 2>&1
	@cat $(CHECK_WORK)/scan_fails.log
	@grep -q "^FAIL chain 0" $(CHECK_WORK)/scan_fails.log
	@grep -q "^scan_shift_sim: FAIL" $(CHECK_WORK)/scan_fails.log

check-four-state-fails:
	@mkdir -p $(CHECK_WORK)
	@! scripts/four_state_sim.sh -patch tests/cases/four_state_res_valid_reset.patch \
	  $(CHECK_WORK)/four_state/fails > $(CHECK_WORK)/four_state_fails.log 2>&1
	@tail -3 $(CHECK_WORK)/four_state_fails.log
	@grep -q "^unknown res_valid" $(CHECK_WORK)/four_state_fails.log
