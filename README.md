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

<img src="runs/img/hake_sf_route.png" width="360" alt="Routed top level, hake_sf">

**SIGNOFF PASS at both levels; open rows stay.** The top's final layout is
the build of commit 7ee3a55 (made from an empty build folder on 2026-12-24
by `make -k -j 3 signoff`, 5 h 57 min as one command), carried on by a
second round of the top's ECO (`make top-eco-final`, commit c425788) on
2026-12-25, whose finish was then run again with the flow's setup margins
(`make top-eco-finish TOP_ECO_VARIANT=final`, commit 7144bb7). Its whole
runs gave `SIGNOFF PASS hake_sf` (30 passed) and `SIGNOFF PASS hake_slice`
(29 passed), and flat timing closes with every register clocked in `func`,
`bist` and `shift` at SS and FF
([runs/hake_sf_reset_build.rst](runs/hake_sf_reset_build.rst)). That build
carries the repairs of commit 738d11a: `rst_n` low at one rising edge of
`clk` resets the whole core at the same edges, a control write that starts
after `rst_n` has risen is carried out, every register is clocked in
`shift`, and the collar select is timed in `func` and `bist`. The change was
laid out by a new run from RTL, not by an ECO on an earlier layout, so no
ECO patch exists for it. The one command `make signoff` has not yet been run
from an empty build folder with the ECO's second round, its margin finish
and the hand-off views in its chain, and the rows under Open below stay; the
requirements' measure of signed off (one such run passing at every level,
and the project's scripts) is therefore not yet met. The figures below come
from the final layout unless a row says otherwise.

## Targets and results

Figures name the run that made them; the runs are listed in
[runs/runs.rst](runs/runs.rst). The SRAM timing is the kit's typical-only view
derated by 10 %, so every timing figure that crosses a macro is an estimate.
"Top run" is the top's whole run of the final layout, 2026-12-25
([runs/hake_sf_signoff.txt](runs/hake_sf_signoff.txt)), "slice run" the
slice's of the same day ([runs/hake_slice_signoff.txt](runs/hake_slice_signoff.txt)).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, spread addresses | at least 0.95 requests per cycle | 0.978 | bench `test=workload`, top run |
| Idle latency, west request to east result | at most 10 cycles | 10 | bench `test=latency`, top run |
| BIST of every macro at 850 MHz | under 6,000 cycles, failing macro named | 2,827 cycles, planted faults named | bench `test=bist`, top run |
| Slice setup at SS, hold at FF, routed | slack at least 0 | +19.4 ps, +11.0 ps | slice run |
| Slice outline | at most 19,776 um2 | 19,775.6 um2 (151.956 x 130.14 um) | slice run, goals |
| Slice static IR drop | at most 0.5 % | 0.33 % (VSS) | slice run |
| Paths into or out of a way macro, func, SS | at least 60 ps | at least 93.7 ps | `make check-macro-slack` |
| Top setup at SS, routed, 3 modes | slack at least 0 (flow target +25 ps) | +31.6 ps (`func`, `bist`) | top run |
| Top hold at FF, every mode | slack at least 0 (flow target +15 ps) | +9.3 ps (`shift` at SS; +11.7 ps at FF) | top run |
| Top slew | at most 320 ps | 306.6 ps at SS (`place12751/A`) | top run |
| Register clock pins at TT | at most 60 ps | 45.1 ps | top run |
| Clock network pins at TT (buffers and gates as well) | at most 60 ps | 135.2 ps (`clone_1_u_core_clock_mux/B1`), 73 pins over | `make top-clock-report` |
| clk port skew, TT / FF | at most 58.8 ps | within the limit (clocks check, 21 of 21) | top run |
| Top static IR drop | at most 2.5 % | 2.46 % | top run |
| Paths into or out of a macro or slice at the top | at least 60 ps (flow target 75 ps) | 82.9 ps (`u_snoop.u_ram.u_macro/wdata_in[1]`) | `make check-macro-slack` |
| Flat timing across both levels, `func`, `bist`, `shift` at SS and FF | closes; every register clocked | setup +19.4 ps at SS (inside a slice; the top's own paths +31.6 ps), hold +11.7 ps at FF; 12,736 of 12,736 clock pins clocked in every mode and corner | `make flat-timing` |
| Detailed routings of the top | one, and the ECO's | one (2 h 17 min, 14 threads) and the ECO's two rounds (73 changed nets and 156 over moved cells, 47 min with its finish; then 2 and 9, 35 min, and its finish again with 43 threshold voltage swaps, 5 min) | [runs/hake_sf_reset_build.rst](runs/hake_sf_reset_build.rst) |
| Top DRC, LVS, routing, equivalence, crossings, gate-level runs | clean | clean; gate-level runs 24 of 24 | top run |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; slice 30 of 30, 19 of 20 (`hake_slice.sv:307`, [runs/mutants.rst](runs/mutants.rst)) | top run, slice run |
| Line and branch coverage | 90 % | top 100 % and 99.67 %; slice 100 % and 98.89 % | top run, slice run |
| SLVT share | at most 25 % per level | 0 % at both levels | `make check-vt` |
| Channels between slices | at most 12 um | 11.98 um | `make check-channels` |
| Hold buffers of the top's tree stage | found and fixed at their cause | 1,016; 898 on the 141 west inputs, cause found, not fixed | `scripts/hold_buffer_groups.tcl`, [runs/hake_sf_reset_build.rst](runs/hake_sf_reset_build.rst) |
| Power at TT, workload | reported | 349.2 mW | top run |
| `make signoff` from an empty build folder | within 5 h | **5 h 57 min** as one command (`make -k -j 3 signoff`, build of commit 7ee3a55, before the ECO's second round and the hand-off views joined the chain) | [runs/hake_sf_reset_build.rst](runs/hake_sf_reset_build.rst) |
| CI (`make ci`) from a clean checkout | within 20 min | 10 min 11 s (commit f7baa99, empty HOME, 2026-12-25) | `.ci/run` |

## Closed and open

Closed: the specification at the ports ([doc/interface.rst](doc/interface.rst));
the plan ([doc/plan.rst](doc/plan.rst)) and its review table
([doc/design_review.rst](doc/design_review.rst)); the Murphi models
([doc/model_check.rst](doc/model_check.rst)); the RTL of both levels (RTL
freeze at commit 4a9f8b7, with the reset and control-write repairs of
commit 738d11a); the reference model and the self-checking testbench
(twelve runs); the constraints of both levels by mode, with every register
clocked in `shift` and the collar select timed; CI with coverage at both
levels and the mutants of both; the slice to GDS with its views and its
whole run (PASS); the top to GDS with one detailed routing and two
incremental ECO rounds, its whole run (PASS), setup and hold met in every
mode, flat timing closed with every register clocked, the own checks
(10 of 10); the hand-off views (`make handoff`) and the integration notes
([doc/integration.rst](doc/integration.rst)).

Open, each a row of [signoff/pending](signoff/pending) unless it says
otherwise:
- The flow's hold margin against one routing's variation: +9.3 ps
  against +15 ps (`top_margins`; setup, +31.6 ps against +25 ps, and the
  macro and slice sides, 82.9 ps against 75 ps, now meet theirs).
- Clock network pins over 60 ps at TT: 73, worst 135.2 ps on the
  `scan_clk` input's repeater chain to the core clock mux's clone; 41 are
  on the first level below the match table's key clock gates
  (`clock_network`).
- The tree stage's hold buffers, 1,016: 898 on the 141 west request and
  response inputs, from the port budget's minimum input delay of 0 against
  the input registers' late clock; found, not yet fixed (`hold_buffers`).
- `make signoff` within 5 h: 5 h 57 min, before the ECO's second round
  (35 min) and the hand-off views joined its chain; not yet run as one
  command with them (`make_signoff`).
- The router cannot route a routed database again without a workaround
  (`drt_reroute`, a fault of the tool, tried again on 2026-12-25).
- The register files' power in the drop analysis (`top_regfile_power`).

Earlier layouts of the top and their figures stay in the older records
([runs/hake_sf_closure.rst](runs/hake_sf_closure.rst),
[runs/hake_sf_route.rst](runs/hake_sf_route.rst),
[runs/hake_sf_place.rst](runs/hake_sf_place.rst)).

The slice mutant `hake_slice.sv:307` survives. The mark it spoils never
reaches a snoop, so no test at the ports can catch it
([runs/mutants.rst](runs/mutants.rst)).

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run ... --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through placement with its floorplan and
scan check and `signoff run --early`, that check's failure on a bad input, and
the top's synthesis with `signoff run --early`. It ends with a line
`ci: N passed, N failed`.

`make -k -j 3 signoff` builds both levels from an empty build folder to GDS and
runs both whole sign-off runs, flat timing, the clock reports and the
project's own checks; steps that do not depend on each other run side by
side, and each step's start, end and thread count go to
`build/signoff_steps.txt`. Its stages can also be run one at a time:

| Target | What it does |
|---|---|
| `make slice-final slice-views` | slice to GDS, its LEF and one Liberty view a corner |
| `make top-place`, `make top-cts` | top netlist, floorplan, placement and clock tree |
| `make top-route-repair` | global route and the repairs on the global routes (`make top-route-margin` alone reruns the last three sessions) |
| `make top-route-detail` | the top's one detailed routing and its finish |
| `make top-eco`, `make top-eco-final` | the ECO's two rounds on the routed top (the second on the first's layout), each with the routing of its changed nets and its finish; the second gives the final GDS, its finish swapping cells of the paths under the flow's setup margins to low threshold (`make top-eco-finish TOP_ECO_VARIANT=final` reruns that finish alone) |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode, and a list with MD5 sums |
| `make top-route-estimate` | timing of the final global routes, one corner and mode a session |
| `make rc-compare RC_LEVEL=top` | the global-route estimate against the routed level's extraction, with fitted layer values |
| `make flat-timing` | both levels flat, every mode at SS and FF |
| `make top-clock-report`, `make slice-clock-report` | clock arrivals, skew between register groups, clock network slew |
| `make -f flow/checks.mk check-all` | the project's own checks, each with a `-fails` target on a bad input from `tests/cases/` |
| `make model` | the Murphi models (Debian package `rumur`) |

Thread counts are pinned in `flow/slice.mk` and `flow/top.mk` (8 a stage,
14 for the top's detailed router), since a run repeats exactly only at the
same count.

Tools the project needs, all on the machine's PATH: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy.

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
| `doc/` | specification, plan, integration notes, review table, model-check notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
