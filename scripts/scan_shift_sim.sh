#!/usr/bin/env bash
# Scan shift through every chain of a level (usage: scan_shift_sim.sh [-edit TCL] WORK NETLIST|DB...)
set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
edit=""
if [ "${1:-}" = "-edit" ]; then
  edit=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [-edit TCL] WORK NETLIST|DB..." >&2
  exit 2
fi
work=$1
shift
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/netlist_*.v "$work"/edited.v "$work"/chains.txt "$work"/structure.txt "$work"/scan_shift_tb.sv "$work"/shift.log

# Netlists as given, or written from a database
netlists=()
for design in "$@"; do
  if [ ! -s "$design" ]; then
    echo "scan_shift_sim: FAIL, no netlist or database $design"
    exit 1
  fi
  design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
  if [[ $design == *.odb ]]; then
    netlist=$work/netlist_${#netlists[@]}.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    if ! openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      echo "scan_shift_sim: FAIL, no netlist written from $design (see $work/write_netlist.log)"
      exit 1
    fi
    design=$netlist
  fi
  netlists+=("$design")
done

# Chains and testbench
if ! SCAN_NETLISTS="${netlists[*]}" SCAN_WORK="$work" SCAN_EDIT="$edit" \
    openroad -no_init -no_splash -exit "$root/scripts/scan_shift_sim.tcl" > "$work/trace.log" 2>&1; then
  tail -5 "$work/trace.log"
  echo "scan_shift_sim: FAIL, the chains could not be traced (see $work/trace.log)"
  exit 1
fi

# Cell models of every Vt, from the kit's RVT views. Flop outputs get 50 ps
# so that a flop behind a deeper branch of the zero-delay clock tree still
# takes the old value of its neighbour.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$work/cells.v
: > "$cells"
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.05) (\2, int_fwire_\3);/' \
      "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$stdcell"/empty.v >> "$cells"
done
if [ "$(grep -c 'buf #(0.05)' "$cells")" -eq 0 ]; then
  echo "scan_shift_sim: FAIL, no flop output found to delay in the cell models"
  exit 1
fi

# The macro models without the testbench's idle check: its package is not
# compiled here, and Icarus does not parse a package function called as a
# statement
mkdir -p "$work/macros"
for model in "$root"/tb/macros/*.sv; do
  sed -e "s/hake_tb_check::macros_idle/1'b0/g" -e 's/hake_tb_check::fail(/$display(/g' "$model" > "$work/macros/$(basename "$model")"
done

# Simulation, of the edited copy where there is one
if [ -n "$edit" ]; then
  netlists=("$work/edited.v")
fi
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
  "$root/tb/hake_fault_pkg.sv" "$work"/macros/*.sv "$cells" "${netlists[@]}" "$work/scan_shift_tb.sv" \
  > "$work/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/compile.log" | tail -5
  echo "scan_shift_sim: FAIL, the netlist did not compile (see $work/compile.log)"
  exit 1
}
timeout 1800 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1 || true

grep -E "^(PASS|FAIL) chain" "$work/shift.log" | grep -v "^PASS" || true
cat "$work/structure.txt"
lengths=$(awk '!/^#/ {printf "%s%s", sep, $2; sep=" "}' "$work/chains.txt")
verdict=$(grep -E "^SHIFT (PASS|FAIL)" "$work/shift.log" | tail -1 || true)
if [ -z "$verdict" ]; then
  tail -5 "$work/shift.log"
  echo "scan_shift_sim: FAIL, the simulation ended without a result (see $work/shift.log)"
  exit 1
fi
if [[ $verdict == "SHIFT PASS"* ]] && ! grep -q "^FAIL" "$work/structure.txt"; then
  echo "scan_shift_sim: PASS, ${verdict#SHIFT PASS, }, lengths $lengths"
  exit 0
fi
echo "scan_shift_sim: FAIL, ${verdict#SHIFT *, }, $(grep -c '^FAIL' "$work/structure.txt" || true) structure problems, lengths $lengths"
exit 1
