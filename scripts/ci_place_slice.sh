#!/bin/sh
# CI stage: hake_slice from synthesis through placement, then its early sign-off
set -eu
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

results=build/hake_slice/results/asap7/hake_slice/base
logs=build/hake_slice/logs/asap7/hake_slice/base

# The flow itself stops on an illegal macro, an open supply pin or an
# unconstrained endpoint (flow/slice/macros.tcl and repair_place.tcl).
make -f flow/slice.mk slice-place SLICE_CORES=8 SLICE_ORFS_ARGS=SKIP_REPORT_METRICS=1

# A constraint that matches nothing shows as OpenSTA's "not found" warnings
# while the flow reads the SDC.
if grep -E '\[(WARNING|ERROR) STA-0[0-9]{3}\] .* not found' "$logs"/*.log; then
  echo "ci_place_slice: the flow's SDC names objects that do not exist" >&2
  exit 1
fi

make -f flow/slice.mk slice-check-floorplan
signoff run signoff/hake_slice.toml --early "$results/3_place.odb"
