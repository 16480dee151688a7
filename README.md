# Hake-SF

Hake-SF is the CXL device-cache snoop filter of one memory home agent. It keeps
an inclusive record of every line that up to 16 device caches hold, answers
each host or device request with one lookup result, and back-invalidates a
victim when an allocation finds its set full. Four slice partitions, chosen by
an XOR hash of the line address, hold 12 ways of 256 sets each in
`fakeram_256x64` macros with SEC-DED. The top level queues requests, keeps
in-flight requests to one set apart, and merges results and snoops onto the
east edge. The block is built in ASAP7 with OpenROAD-flow-scripts for 850 MHz
at the SS corner, with memory BIST over APB and scan.

![Placed slice partition](runs/img/hake_slice_place.png)

## Targets and results

Figures name the run that made them; the runs are listed in
[runs/runs.rst](runs/runs.rst). Figures from placement use placement
parasitics and ideal clocks, and the SRAM timing is the kit's typical-only
view derated by 10 %, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, spread addresses | at least 0.95 requests per cycle | 0.978 (device only 0.961) | bench `test=workload`, commit cb81ab6 |
| Idle latency, west request to east result | at most 10 cycles | 10 | bench `test=latency`, commit cb81ab6 |
| BIST of every macro at 850 MHz | under 6,000 cycles, failing macro named | 2,826 cycles, planted faults named | bench `test=bist`, commit cb81ab6 |
| Slice setup at SS after placement | within about 5 % of 1.176 ns | WNS +50.1 ps, TNS 0 | slice place, commit cb81ab6 |
| Paths into or out of a way macro, func, SS | at least 60 ps | at least 160 ps after placement | slice place, commit cb81ab6 |
| SLVT share, slice | at most 25 % | 0 % | slice place, commit cb81ab6 |
| Slice starting utilization | 53 % | 54.0 % after placement | slice place, commit cb81ab6 |
| Slice size | about 22,000 cells | 12,570 cells and 2,618 taps | slice place, commit cb81ab6 |

## Status

Closed: the specification at the ports (`doc/interface.rst`), the plan and
its review table, the RTL of both levels at full size with `WAYS` = 12, the
reference model and the self-checking testbench (eleven runs), the
constraints of both levels by mode, and the slice flow through placement.

Open: see [signoff/pending](signoff/pending) for every miss with its figure.
The design is not signed off.

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run ... --only lock,design,bench` at both levels with the
mutants at the top, the slice flow through placement with its floorplan and
scan check and `signoff run --early`, the check's failure on a bad input, and
the top's synthesis with `signoff run --early`. `make model` runs the Murphi
protocol models, which need the Debian package `rumur`.

Tools the project needs, all on the machine's PATH: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `hake_sf` and `hake_slice`, one module per file |
| `tb/` | testbench of `hake_sf`, macro simulation models, fault package |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC of each level in `func`, `bist` and `shift` |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | CI stages and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, pending misses |
| `doc/` | specification, plan, review table, model-check notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
