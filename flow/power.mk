# Bump feed points of the top grid for sign-off's IR check

BUILD ?= build
POWER_TOP_DB ?= $(BUILD)/hake_sf/results/asap7/hake_sf/final/6_final.odb
POWER_SOURCES ?= signoff/hake_sf.power.toml

.PHONY: top-power-sources

top-power-sources: $(POWER_SOURCES)

# Written again whenever the routed top is newer, so the points follow the die and the M9 straps
$(POWER_SOURCES): $(POWER_TOP_DB) scripts/bump_sources.py
	scripts/bump_sources.py $(POWER_TOP_DB) $@
