# Flat timing of the top with its slices, and each level alone, in every mode at SS and FF
# (make flat-timing, or make -f flow/flat.mk flat-timing)

SHELL := /bin/bash
BUILD ?= build

# Routed results of both levels, and the slice's timing views for the top alone
FLAT_TOP_RESULTS = $(BUILD)/hake_sf/results/asap7/hake_sf/final
FLAT_SLICE_RESULTS = $(BUILD)/hake_slice/results/asap7/hake_slice/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_VIEWS ?= $(BUILD)/hake_slice/views

# The kit's extraction rules hold one RC model, so one SPEF a level serves
# both corners unless a corner is given its own.
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE_SPEF)
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE_SPEF)

FLAT_WORK ?= $(BUILD)/flat_timing
FLAT_REPORT ?= runs/hake_sf_flat_timing.txt
FLAT_JOBS ?= 4
FLAT_MAX_UNANNOTATED ?= 5

# One sta session for each view, mode and corner
FLAT_SESSIONS = $(foreach view,flat top slice,$(foreach mode,func bist shift,$(foreach corner,slow fast,flat-session-$(view)-$(mode)-$(corner))))

.PHONY: flat-timing $(FLAT_SESSIONS)

# Every session runs to its end; the report then fails on any that could not
flat-timing:
	rm -rf $(FLAT_WORK)
	mkdir -p $(FLAT_WORK)
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) $(FLAT_SESSIONS)
	scripts/flat_timing.tcl -collect $(FLAT_WORK) $(FLAT_REPORT)

# Words of a session's name, for its recipe
flat_view = $(word 1,$(subst -, ,$*))
flat_mode = $(word 2,$(subst -, ,$*))
flat_corner = $(word 3,$(subst -, ,$*))

$(FLAT_SESSIONS): flat-session-%:
	scripts/flat_timing.tcl -view $(flat_view) -mode $(flat_mode) -corner $(flat_corner) \
	  -top_netlist $(FLAT_TOP_NETLIST) -top_spef $(FLAT_TOP_SPEF_$(flat_corner)) \
	  -slice_netlist $(FLAT_SLICE_NETLIST) -slice_spef $(FLAT_SLICE_SPEF_$(flat_corner)) \
	  -slice_lib $(FLAT_SLICE_VIEWS)/hake_slice_$(flat_corner).lib -max_unannotated $(FLAT_MAX_UNANNOTATED) \
	  -out $(FLAT_WORK)/$(subst -,_,$*).dict > $(FLAT_WORK)/$(subst -,_,$*).log 2>&1

# The script on a bad input: the slice's SPEF with 20 nets cut out must fail
# the slice's own session for its nets without parasitics
.PHONY: flat-timing-fails flat-timing-clock-fails
flat-timing-fails:
	mkdir -p $(FLAT_WORK)-fails
	awk '/^\*D_NET/ { cut = (++nets <= 20) } /^\*END/ { if (cut) { cut = 0; next } } !cut' \
	  $(FLAT_SLICE_SPEF) > $(FLAT_WORK)-fails/cut.spef
	! scripts/flat_timing.tcl -view slice -mode func -corner slow -slice_netlist $(FLAT_SLICE_NETLIST) \
	  -slice_spef $(FLAT_WORK)-fails/cut.spef -max_unannotated $(FLAT_MAX_UNANNOTATED) \
	  -out $(FLAT_WORK)-fails/slice.dict > $(FLAT_WORK)-fails/slice.log 2>&1
	tail -1 $(FLAT_WORK)-fails/slice.log
	grep -q "^flat_timing: FAIL, .*without parasitics" $(FLAT_WORK)-fails/slice.log

# And the slice's shift SDC with scan_en held at the port, as it was before,
# must fail the slice's own shift session for the registers behind its clock
# gates, which then have no clock
flat-timing-clock-fails:
	mkdir -p $(FLAT_WORK)-fails
	sed -e '/^set scan_flops /,/^}$$/d' -e 's/^# scan_en holds every scan flop on its scan input.*/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/hake_slice_shift.sdc > $(FLAT_WORK)-fails/port_case_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(FLAT_WORK)-fails/port_case_shift.sdc
	! scripts/flat_timing.tcl -view slice -mode shift -corner fast -slice_netlist $(FLAT_SLICE_NETLIST) \
	  -slice_spef $(FLAT_SLICE_SPEF) -max_unannotated $(FLAT_MAX_UNANNOTATED) -sdc $(FLAT_WORK)-fails/port_case_shift.sdc \
	  -out $(FLAT_WORK)-fails/slice_clock.dict > $(FLAT_WORK)-fails/slice_clock.log 2>&1
	tail -1 $(FLAT_WORK)-fails/slice_clock.log
	grep -q "^flat_timing: FAIL, .* clock pins have no clock" $(FLAT_WORK)-fails/slice_clock.log
