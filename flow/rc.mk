# Layer RC of the global-route estimate fitted to a routed level's own extraction
# (make -f flow/rc.mk rc-compare RC_LEVEL=slice RC_OUT=build/rc/slice)

SHELL := /bin/bash
export TMPDIR := /tmp
RC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3

RC_LEVEL ?= slice
RC_DESIGN_slice = hake_slice
RC_DESIGN_top = hake_sf
RC_VARIANT_slice = base
RC_VARIANT_top = route
RC_DB ?= $(RC_ROOT)/build/$(RC_DESIGN_$(RC_LEVEL))/results/asap7/$(RC_DESIGN_$(RC_LEVEL))/$(RC_VARIANT_$(RC_LEVEL))/6_final.odb
RC_SPEF ?= $(dir $(RC_DB))6_final.spef
RC_OUT ?= $(RC_ROOT)/build/rc/$(RC_LEVEL)
RC_MIN_LENGTH ?= 10
RC_ALLOW_MISSING ?= 10

RC_WORK = $(abspath $(RC_OUT))
RC_DUMP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RC_ROOT)/flow/$(RC_LEVEL)/config.mk \
	WORK_HOME=$(RC_WORK)/orfs NUM_CORES=1 run RUN_SCRIPT=$(RC_ROOT)/scripts/rc_dump.tcl
RC_FIT = $(PYTHON) $(RC_ROOT)/scripts/rc_fit.py --min-length $(RC_MIN_LENGTH) --allow-missing $(RC_ALLOW_MISSING)

.PHONY: rc-compare rc-compare-fails

# Estimate with the flow's layer RC, the fit, then the estimate again with
# the fitted values sourced, which the report compares with the fit
rc-compare:
	mkdir -p $(RC_WORK)
	$(RC_DUMP) RUN_LOG_NAME_STEM=rc_dump RC_DB=$(RC_DB) \
	  RC_DUMP=$(RC_WORK)/estimate.tsv RC_ESTIMATE_SPEF=$(RC_WORK)/estimate.spef
	$(RC_FIT) $(RC_WORK)/estimate.tsv $(RC_SPEF) --tcl $(RC_WORK)/layer_rc_fit.tcl --report $(RC_WORK)/report.txt > /dev/null
	$(RC_DUMP) RUN_LOG_NAME_STEM=rc_dump_fitted RC_DB=$(RC_DB) RC_EXTRA=$(RC_WORK)/layer_rc_fit.tcl \
	  RC_DUMP=$(RC_WORK)/estimate_fitted.tsv RC_ESTIMATE_SPEF=$(RC_WORK)/estimate_fitted.spef
	$(RC_FIT) $(RC_WORK)/estimate.tsv $(RC_SPEF) --after $(RC_WORK)/estimate_fitted.tsv \
	  --tcl $(RC_WORK)/layer_rc_fit.tcl --report $(RC_WORK)/report.txt

# Bad inputs, each of which must stop the comparison: a SPEF with every
# 100th net cut out, a SPEF with a resistor line cut short, a missing
# database (needs the estimate of rc-compare)
RC_FAILS = $(RC_WORK)/fails
rc-compare-fails:
	mkdir -p $(RC_FAILS)
	awk '/^\*D_NET/ {count++; skip = count % 100 == 0} !skip; /^\*END/ {skip = 0}' $(RC_SPEF) > $(RC_FAILS)/cut.spef
	! $(RC_FIT) $(RC_WORK)/estimate.tsv $(RC_FAILS)/cut.spef \
	  --tcl $(RC_FAILS)/cut.tcl --report $(RC_FAILS)/cut.txt > $(RC_FAILS)/cut.log
	cat $(RC_FAILS)/cut.log
	grep -q "^rc_fit: FAIL, .* routed nets without extracted parasitics" $(RC_FAILS)/cut.log
	awk '{print} /^\*RES/ && !done {getline; print $$1, $$2, $$3; done = 1}' $(RC_SPEF) > $(RC_FAILS)/short.spef
	! $(RC_FIT) $(RC_WORK)/estimate.tsv $(RC_FAILS)/short.spef \
	  --tcl $(RC_FAILS)/short.tcl --report $(RC_FAILS)/short.txt > $(RC_FAILS)/short.log
	cat $(RC_FAILS)/short.log
	grep -q "^rc_fit: FAIL, .*: unparsed line" $(RC_FAILS)/short.log
	! $(RC_DUMP) RUN_LOG_NAME_STEM=rc_dump_missing RC_DB=$(RC_FAILS)/missing.odb \
	  RC_DUMP=$(RC_FAILS)/missing.tsv RC_ESTIMATE_SPEF=$(RC_FAILS)/missing.spef > $(RC_FAILS)/missing.log 2>&1
	grep "^rc_dump: FAIL" $(RC_FAILS)/missing.log
