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

<img src="runs/img/hake_slice_route.png" width="320" alt="Routed slice partition">

The design is **not signed off**. The slice figures below come from the
routed slice before the last RTL change (the `cpl_next` notice, which moves
the top's completion count off the wires across the die). A rebuild of the
slice on that RTL from a clean clone at commit 0aefde2 routed with no
violation at +18.5 ps setup slack at SS in the flow's own report; its whole
sign-off run has not been repeated. Every miss stands in
[signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures name the run that made them; the runs are listed in
[runs/runs.rst](runs/runs.rst). The SRAM timing is the kit's typical-only view
derated by 10 %, so every timing figure that crosses a macro is an estimate.
Bench figures come from `signoff run signoff/hake_sf.toml --only bench` at
commit 068c297; slice figures from the whole run `signoff run
signoff/hake_slice.toml` on the routed slice built by the flow files of commit 856c88d (slice RTL unchanged since cb81ab6) and the
report scripts of the slice flow.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, spread addresses | at least 0.95 requests per cycle | 0.978 (device only 0.961) | bench `test=workload` |
| Idle latency, west request to east result | at most 10 cycles | 10 | bench `test=latency` |
| BIST of every macro at 850 MHz | under 6,000 cycles, failing macro named | 2,826 cycles, planted faults named | bench `test=bist` |
| Slice setup, SS, routed, 3 modes | slack at least 0 | +33 ps | slice whole run |
| Slice hold, FF, routed | slack at least 0 | +6.9 ps (final pass on the cpl_next RTL: +11.0 ps, setup +19.4 ps, IR 0.33 %, whole run OPEN on mutants, gatesim and record only) | slice whole run, commit ade7dd1 |
| Paths into or out of a way macro, func, SS | at least 60 ps | at least 76.8 ps (routed) | slice route report |
| Slice static IR drop | at most 0.5 % (slice share of 3 %) | 0.49 % | slice whole run |
| Slice DRC and LVS | clean | clean | slice whole run |
| SLVT share | at most 25 % per level | 0 % (slice); top not measured on its final netlist | `make check-vt` |
| Slice starting utilization | 53 % | 53.7 % at the floorplan | `make slice-check-floorplan` |
| Scan chains | every flop, at most 700 per chain | slice 4 x 386 flops, shift simulated | `scripts/scan_shift_sim.sh` |
| Mutants caught (top draw) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | CI `ci-bench-top` |
| Line and branch coverage | 90 % | 100 % lines, 99.7 % branches | `--only coverage` |
| Top setup at SS, placed | within about 5 % of 1.176 ns | -276.8 ps on the rebuilt slice views (-400.7 ps before the `cpl_next` change); the misses lie inside the east strip | top place, clean clone at 0aefde2 |
| Paths into or out of a macro or slice at the top, func, SS, placed | at least 60 ps | at least 82.3 ps | top place, clean clone at 0aefde2 |
| Channels between slices | at most 12 um | 11.99 um | `make check-channels` |
| Flat timing across both levels | closes in all three modes | not run yet | |

Sizes at the first synthesis, and the choice of 12 ways, are in
[runs/size_choice.rst](runs/size_choice.rst): a slice synthesizes to 11,970
cells and the top's own logic to about 28,800, so the block has 51 macros.

## Status

Closed: the specification at the ports ([doc/interface.rst](doc/interface.rst)),
the plan ([doc/plan.rst](doc/plan.rst)) and its review table
([doc/design_review.rst](doc/design_review.rst)), the Murphi models of the
messages and of the pipeline ([doc/model_check.rst](doc/model_check.rst)),
the RTL of both levels at full size, the reference model and the
self-checking testbench (twelve runs), the constraints of both levels by mode,
the slice flow to GDS with its views, the first whole sign-off run of the
slice, and the project's own checks of the targets that sign-off does not
measure.

Open: the top's placement within 5 % of the period, its clock tree, routing,
GDS and whole run, flat timing across both levels, and the slice misses in
[signoff/pending](signoff/pending). RTL freeze has not been declared.

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run ... --only lock,design,bench` at both levels with the
mutants at the top, the slice flow through placement with its floorplan and
scan check and `signoff run --early`, that check's failure on a bad input, and
the top's synthesis with `signoff run --early`. It ends with a line
`ci: N passed, N failed`.

Other targets: `make model` (the Murphi models, which need the Debian package
`rumur`), `make -f flow/slice.mk slice-final slice-views` (the slice to GDS,
LEF and Liberty), `make -f flow/top.mk top-place`, and `make check-all` (the
project's own checks, each with a `-fails` target that shows it failing on a
bad input from `tests/cases/`).

Tools the project needs, all on the machine's PATH: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `hake_sf` and `hake_slice`, one module per file |
| `tb/` | testbench of `hake_sf`, macro simulation models, fault package |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC of each level in `func`, `bist` and `shift`, and the flow SDCs |
| `flow/` | ORFS configurations and Tcl hooks of both levels, CI and check targets |
| `scripts/` | CI stages and the project's own checks |
| `tests/` | bad inputs for the own checks, and the four-state bench |
| `signoff/` | sign-off configurations, the specification's limits, pending misses |
| `doc/` | specification, plan, review table, model-check notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
