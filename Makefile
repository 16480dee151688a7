# Hake-SF build and checks
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build

.PHONY: all model bench bench-slice bench-top early ci signoff clean

all: ci

# Protocol models (outside CI)
model:
	$(MAKE) -C model model

# Function checks at both levels
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/hake_slice.toml --only lock,design,bench

bench-top:
	signoff run signoff/hake_sf.toml --only lock,design,bench

-include flow/slice.mk
-include flow/top.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/power.mk
-include flow/rc.mk
-include flow/handoff.mk
-include flow/signoff.mk

clean:
	rm -rf $(BUILD)/*
