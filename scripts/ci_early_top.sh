#!/usr/bin/env bash
# CI stage: synthesize the top and hold its constraints to the specification's limits
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

make top-netlist TOP_CORES=8
signoff run signoff/hake_sf.toml --early build/hake_sf/synth.v
