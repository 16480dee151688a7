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

Both levels pass their whole sign-off runs. The slice partition passes
(`SIGNOFF PASS hake_slice`, at commit 20c438b on the slice built by the
flow files of commit ade7dd1, at commit c38f654, at commit 1466880 on a
slice remade from the committed files on a new machine, at commit 939305d
with its assertions armed and the new way RAM model, and on 2026-12-22 on
a slice rebuilt from an empty build folder with the same figures).
The top is built with its ECO on the base variant's global routes,
detail-routed (flow variant `eco`), repaired on that routed database's own
extraction and routed again (flow variant `post`), then repaired once more
on the finished layout and routed again (`make top-fix`, flow variant
`fix`, whose GDS is the top's). Its whole run on that layout (commit
85252fb; section The last repair on the routed database of
[runs/hake_sf_route.rst](runs/hake_sf_route.rst), console in
[runs/hake_sf_signoff.txt](runs/hake_sf_signoff.txt)) is `SIGNOFF PASS
hake_sf` with 29 checks passed. Setup (+19.5 ps at SS) and hold (+9.8 ps
at FF) are met in every mode, the clk port skew is 48.3 ps at FF against
58.8 ps, the worst register clock pin 49.9 ps at TT, the worst slew
308.0 ps at SS, and DRC, LVS, routing, IR drop (2.46 % VDD), power
(349.3 mW), gate-level runs, crossings, equivalence, coverage and mutants
pass. Both whole runs were repeated on 2026-12-23 at commit 336b239, with
the bench's new tests for the mutant survivors: `SIGNOFF PASS hake_sf`
(29 passed, the same figures) and `SIGNOFF PASS hake_slice` (27 passed,
setup +19.4 ps, hold +11.0 ps; console in
[runs/hake_slice_signoff.txt](runs/hake_slice_signoff.txt)). The margins are thin, and each full detailed routing of the top has
moved such figures by up to 10 ps. Flat timing across both levels on that
layout ([runs/hake_sf_flat_timing.txt](runs/hake_sf_flat_timing.txt))
closes in every mode at both corners (setup +19.4 ps, hold +9.8 ps).
Earlier layouts and their misses are recorded in the route record: the
first round of the last repair (commit be3f760) failed on one clock pin
at 60.9 ps and one slew pin at 320.7 ps; before it (commit 95f9a5d) the
port skew was 66.8 ps, `shift` hold -5.2 ps and flat hold -4.4 ps; the
first whole run of the top before any ECO (commit f7c7aa1) had missed
hold by up to 419.1 ps and slew on 55 pins. RTL freeze is declared at
commit 4a9f8b7 (see Status). The items still open stand in
[signoff/pending](signoff/pending).

## Targets and results

Figures name the run that made them; the runs are listed in
[runs/runs.rst](runs/runs.rst). The SRAM timing is the kit's typical-only view
derated by 10 %, so every timing figure that crosses a macro is an estimate.
Bench, coverage and mutant figures come from the top's first whole run of
2026-12-22 (working tree of commit f7c7aa1) unless the row says otherwise;
"top whole run of 85252fb" is the whole run on the top's last repair on
its routed database, flow variant `fix` at commit 85252fb (recorded in
[runs/signoff.csv](runs/signoff.csv), console output in
[runs/hake_sf_signoff.txt](runs/hake_sf_signoff.txt)); the figures of
earlier layouts (5305ab4, 95f9a5d, be3f760, and a01fd15 before the repairs) are in
the route record, "top whole run of a01fd15" being the one before the repairs (its figures are in
[runs/hake_sf_route.rst](runs/hake_sf_route.rst)), and "top whole
run on the ECO" the earlier one on the route ECO's layout (working tree of
commit 6f91b99, console output in
[runs/hake_sf_eco_signoff.txt](runs/hake_sf_eco_signoff.txt)); slice
figures from the whole run `signoff run signoff/hake_slice.toml` at commit
939305d (the same slack figures as at 20c438b); earlier top figures from the flow's own reports of the builds
named in the row ([runs/hake_sf_place.rst](runs/hake_sf_place.rst),
[runs/hake_sf_route.rst](runs/hake_sf_route.rst)).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, spread addresses | at least 0.95 requests per cycle | 0.978 (device only 0.961) | bench `test=workload` |
| Idle latency, west request to east result | at most 10 cycles | 10 | bench `test=latency` |
| BIST of every macro at 850 MHz | under 6,000 cycles, failing macro named | 2,826 cycles, planted faults named | bench `test=bist` |
| Slice setup, SS, routed, 3 modes | slack at least 0 | +19.4 ps | slice whole run |
| Slice hold, every corner, routed | slack at least 0 | +11.0 ps (FF) | slice whole run |
| Paths into or out of a way macro, func, SS | at least 60 ps | at least 93.7 ps (routed) | slice route report |
| Slice static IR drop | at most 0.5 % (slice share of 3 %) | 0.33 % | slice whole run |
| Slice DRC, LVS, gate-level runs, equivalence, crossings | clean | clean | slice whole run |
| SLVT share | at most 25 % per level | 0 % at both levels (top on its placed netlist) | `make check-vt`, top place report |
| Slice starting utilization | 53 % | 53.7 % at the floorplan | `make slice-check-floorplan` |
| Scan chains | every flop, at most 700 per chain | slice 4 x 386 flops; top 12 chains of 542 or 543 flops; all 28 chains of the placed top (commit 70b1b80) with its slices shift correctly | `make check-scan` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20; slice 30 of 30 and 19 of 20, one survivor (`hake_slice.sv:307`, no test found) | `--only` runs of 2026-12-23, [runs/mutants.rst](runs/mutants.rst) |
| Line and branch coverage | 90 % | 100 % lines, 99.68 % branches (top); 100 % and 98.89 % (slice) | `--only` runs of 2026-12-23, [runs/mutants.rst](runs/mutants.rst) |
| Top setup at SS, placed | within about 5 % of 1.176 ns | +14.5 ps, no failing endpoint (commit 70b1b80); -218.1 ps on `res_valid` alone in the build of the RTL-freeze commit, met after the tree's repair | top place |
| Paths into or out of a macro or slice at the top, func, SS, placed | at least 60 ps | 14.5 and 22.0 ps on two slice pins (`init_done` of the east column), every other pin at least 164 ps | top place, commit 70b1b80 |
| Top setup at SS after the clock tree | slack at least 0 | -73.0 ps on one endpoint (`res_valid`), next +13.7 ps; hold +32.2 ps at FF | top clock tree, build of the RTL-freeze commit |
| Top timing on the global routes, func | setup at SS and hold at FF at least 0 | setup +8.5 ps, hold +8.5 ps, TNS 0 | top global route, build of the RTL-freeze commit |
| Top clock tree | skew and insertion measured | insertion 708 ps, skew over the flops 111 ps at SS; the four slices' registers within 7 ps of each other | `make top-clock-report` on that build |
| Top global routing, M2 to M7 | no overflow | none at a 10 % layer adjustment (7 at the platform's 25 %), 727,699 um of wire | top global route, build of the RTL-freeze commit |
| Channels between slices | at most 12 um | 11.99 um | `make check-channels` |
| Top global routing, new grid and padded placement | no overflow, timing met | no overflow, 924,525 um of wire; setup -91.0 ps at SS on one endpoint (`u_slice_3/bist_fail[8]` to `u_core_regs.hold_status[4]`), hold +18.0 ps at FF | top global route, build of commit 4a9f8b7's netlist with the flow of commit ff23357 |
| Top static IR drop | at most 2.5 % per rail (top share of 3 %) | 6.97 % VDD, 6.57 % VSS on the freeze build's grid; 2.41 % and 1.84 % with the present grid; both on stand-in signal wiring of the global routes, not on a routed top | `signoff run --only power,ir` on a copy of the freeze build's global routes |
| Top detailed routing and GDS | clean | no marker after the last repair's routing (1 h 40 min on 14 threads, 716,263 um of wire); sign-off's DRC, routing and lvs pass (5305ab4: 30 M6.W.3 at wide M6 wires) | top whole run of 85252fb |
| Top setup, SS, routed, 3 modes | slack at least 0 | +19.5 ps (`func`, `bist`); +13.6 ps at 95f9a5d | top whole run of 85252fb |
| Top hold, every corner, routed | slack at least 0 | +9.8 ps at FF in every mode; at 95f9a5d `shift` -5.2 ps on one endpoint, at a01fd15 -13.0 ps (`func`) and -32.8 ps (`shift`) | top whole run of 85252fb |
| Top slew, routed | at most 320 ps | 308.0 ps at SS on `delaybuf_17_clk/A`, the clock port's net, none over (be3f760: 320.7 ps; 95f9a5d: `place12007/Y` 337.5 ps; 5305ab4: 10 pins, 441.8 ps; before the ECOs 55 pins) | top whole run of 85252fb |
| Top clock slew and port skew | clock slew at most 60 ps, port skew at most 58.8 ps | worst register clock pin 49.9 ps at TT (be3f760: 60.9 ps); port skew 45.2 ps at TT, 48.3 ps at FF (66.8 and 67.5 ps at 95f9a5d) | top whole run of 85252fb |
| Top static IR drop, routed | at most 2.5 % per rail (top share of 3 %) | 2.46 % VDD, 1.89 % VSS | top whole run of 85252fb |
| Paths into or out of a macro or slice at the top, func, SS, routed | at least 60 ps | at least 65.4 ps (`u_slice_1/scan_in[0]`) | `make check-macro-slack` on the layout of 85252fb |
| Top clock tree, routed | skew and insertion measured | core tree 689.0 ps insertion, 144.9 ps skew over the flops at SS; worst register clock pin 49.9 ps at TT (95f9a5d: 695.9, 164.5 and 59.6 ps) | `make top-clock-report TOP_CLOCK_STAGES=fix:6_final` on the layout of 85252fb |
| Flat timing across both levels | closes in all three modes | closes: setup +19.4 ps (`func`, `bist`, SS); hold +9.8 ps (`func`, `bist`, FF); at 95f9a5d hold missed by 4.4 ps | `make flat-timing` on the layout of 85252fb, `runs/hake_sf_flat_timing.txt` |
| Top ECO, global routes, one corner a session | setup and hold at least 0, slew at most 320 ps, clock slew at most 60 ps at TT, no overflow | setup -4.8 ps (`func`, SS), hold +20.1 ps (`func`, FF), +58.0 and +13.7 ps (`shift`, SS and FF); 4 pins over the slew limit at SS; worst clock pin slew 48.2 ps at TT; estimated wires | `make top-eco`, then `make top-eco-estimate` (`runs/hake_sf_eco_estimate.txt`), commit a01fd15 |
| Top gate-level runs, crossings, equivalence, coverage, mutants | clean, 90 %, 26 of 30 and 14 of 20 | crossings 9 of 9, equivalence and gate-level runs 24 of 24 pass; lines 100 %, branches 99.35 % (99.7 % in the first whole run); mutants 29 of 30 and 19 of 20, the two survivors in `hake_core_regs.sv` lines 237 and 245, both caught since by a new test (30 of 30, 20 of 20 in the `--only` run of 2026-12-23) | top whole run of 85252fb; `--only` runs named in the route record and in [runs/mutants.rst](runs/mutants.rst) |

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
the slice flow to GDS with its views and its whole sign-off run (PASS), the
top placed, routed and streamed to a GDS with setup met and every macro
side at 60 ps or more, its whole sign-off run (PASS, commit 85252fb) and
flat timing across both levels (closed), and the project's own checks of the targets that
sign-off does not measure.

**RTL freeze** is declared at the commit whose message begins "RTL freeze"
(the one that adds this paragraph). Its last RTL changes came from reports:
the east strip takes `mark_mid` only with a victim (top placement report,
commit 70b1b80) and relays the slices' `init_done` to the west region (the
top's timing after the clock tree, -132.8 ps on those paths). From here an
RTL change needs a reason from a report, a review or a failing test. The
one RTL change since then arms the slices' assertions after reset (commit
1b3f2bc), because the top's gate-level runs failed 24 of 24 on them; it is
kept from synthesis, and the slice's synthesized database is byte for byte
the same.

The top's two mutant survivors (`hake_core_regs.sv` lines 237 and 245) and
two of the slice's (`hake_way.sv` line 62) are caught since 2026-12-23. One
test runs the held register copies with `test_mode` at 1, where both clock
roots take `scan_clk`. The other is an idle check in the way macro's
model ([runs/mutants.rst](runs/mutants.rst)).

Open:
- One slice mutant survives (`hake_slice.sv` line 307). Reasoning, not a
  proof, says it can only delay a snoop, which the interface does not
  bound. No test was found.
- `make signoff` has not been run to its end as one command. It takes
  about 7.5 h here, more than a session allows. A try from a clean clone
  on 2026-12-23 was stopped at the second of the top's three detailed
  routings. Every result up to there matched the build of record (route
  record, section Not run or not met).
- The register files' power in the drop analysis: the limits add their
  estimate to the Liberty power, where the requirements give it as the
  whole.

The last two are rows of [signoff/pending](signoff/pending).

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
LEF and Liberty), `make top-place`, `make top-cts`, `make top-route` (global
routes, the ECO on them, detailed routing, the repair on the routed
database and detailed routing again), `make top-final` (that layout to
GDS) and `make top-fix` (the last repair on that layout, detailed routing
and the top's final GDS), `make flat-timing` (both levels flat, every mode at SS
and FF), `make top-power-sources` (the bump feed points for sign-off's IR
check), `make signoff` (both levels from a clean checkout to GDS, both
sign-off runs and the project's own checks, each step run to its end; not yet run end to end, about 7.5 h), and
`make check-all` (the project's own checks, each with a `-fails`
target that shows it failing on a bad input from `tests/cases/`).

Thread counts are pinned in `flow/slice.mk` and `flow/top.mk` (8 a stage,
14 for the top's detailed router), since a run repeats exactly only at the
same count. On the 15-core machine of 2026-12-22, from an empty build
folder at commit a01fd15, the slice took 53 min from synthesis to its
views, the top 26 min from its netlist to its global routes, 11 min for
the ECO, 1 h 40 min of detailed routing on 14 threads, 4.5 min for the
finish step with the post-route swaps, and 18 min for its whole sign-off
run; on 2026-12-23 the repair on the routed database took about 15 min
and its detailed routing 1 h 34 min, and the last repair (`make top-fix`)
took 8 min, its detailed routing 1 h 20 to 1 h 40 min and its finish
4.5 min (the same steps had taken 2 h 37 min, about 1 h 10 min, 3 h 31 min
plus 4 h 03 min for the route ECO's second routing, 9 min and 47 min on
the machine of commit 1466880).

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
