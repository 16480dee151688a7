#!/usr/bin/env bash
# Four-state Icarus run of hake_sf from its RTL (usage: four_state_sim.sh [-patch DIFF] WORK)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=""
if [ "${1:-}" = "-patch" ]; then
  patch_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  shift 2
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [-patch DIFF] WORK" >&2
  exit 2
fi
mkdir -p "$1"
work=$(cd "$1" && pwd)
rm -rf "$work/rtl" "$work/sim.vvp" "$work/sim.log"

# RTL in the order of the design file, from a patched copy where a patch is given
files=$(awk '/"files": \[/ {inside = 1; next} inside && /\]/ {exit} inside {gsub(/[",[:space:]]/, ""); print}' "$root/designs/hake_sf.json")
if [ -z "$files" ]; then
  echo "four_state_sim: FAIL, no RTL files found in designs/hake_sf.json"
  exit 1
fi
source_root=$root
if [ -n "$patch_file" ]; then
  mkdir -p "$work/rtl"
  cp $(printf "$root/%s " $files) "$work/rtl/"
  if ! patch -s -p1 -d "$work" < "$patch_file"; then
    echo "four_state_sim: FAIL, $patch_file does not apply"
    exit 1
  fi
  source_root=$work
fi

# The macro models without the testbench's idle check: its package is not
# compiled here, and Icarus does not parse a package function called as a
# statement
mkdir -p "$work/macros"
for model in "$root"/tb/macros/*.sv; do
  sed -e "s/hake_tb_check::macros_idle/1'b0/g" -e 's/hake_tb_check::fail(/$display(/g' "$model" > "$work/macros/$(basename "$model")"
done

# Icarus runs immediate assertions only; concurrent ones are left to the main testbench.
if ! iverilog -g2012 -gsupported-assertions -o "$work/sim.vvp" -s hake_sf_x_tb \
    $(printf "$source_root/%s " $files) "$root/tb/hake_fault_pkg.sv" "$work"/macros/*.sv \
    "$root/tests/four_state/hake_sf_x_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | tail -20
  echo "four_state_sim: FAIL, the RTL did not compile under Icarus (see $work/compile.log)"
  exit 1
fi

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
grep "^unknown" "$work/sim.log" || true
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$work/sim.log" | tail -1 || true)
case "$verdict" in
  "FOUR-STATE PASS"*)
    echo "four_state_sim: PASS, ${verdict#FOUR-STATE PASS: }"
    exit 0 ;;
  "FOUR-STATE FAIL"*)
    echo "four_state_sim: FAIL, ${verdict#FOUR-STATE FAIL: }"
    exit 1 ;;
esac
tail -5 "$work/sim.log"
echo "four_state_sim: FAIL, the simulation ended without a result (see $work/sim.log)"
exit 1
