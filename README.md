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

The design is **not signed off** as a whole. The slice partition passes its
whole sign-off run (`SIGNOFF PASS hake_slice`, at commit 20c438b on the
slice built by the flow files of commit ade7dd1, at commit c38f654, at
commit 1466880 on a slice remade from the committed files on a new machine,
and at commit 939305d with its assertions armed and the new way RAM model).
The top was routed with no detailed-routing violation after eight passes
(3 h 31 min on 14 threads) and streamed to a GDS with its slices, and its
first whole sign-off run finished on 2026-12-22 (working tree of commit
f7c7aa1, see [runs/hake_sf_route.rst](runs/hake_sf_route.rst)): `SIGNOFF
FAIL hake_sf`, 23 checks passed, routing, drc, lvs, slack, clocks and
electrical failed. Setup is met in every mode and corner (+0.8 ps at SS),
every side of a macro or slice keeps at least 72.6 ps, the IR drop is
2.41 % (VDD) and 1.84 % (VSS); hold misses by 17.7 ps at FF in `func` and
by up to 419.1 ps in `shift`, where the APB and core clock trees meet on
`scan_clk` 552 ps apart. A route ECO on the routed top (`make top-eco`)
delays the APB tree to the core tree's arrival, splits the slow clock
leaves, repairs slew and hold on the extracted wires and routes the top
again. Its global routes have no overflow and, on the estimate, meet setup
and hold in `func` and `shift` at every corner with no pin over the slew
limit and no clock pin over 60 ps at TT. Its detailed routing (about
3 h 30 min) was not run in this session, so the figures of the first whole
run stand until a whole run on the ECO's layout lands. The slice's assertions are now armed after reset without
changing its netlist (commit 1b3f2bc), which the top's gate-level runs
needed. Flat timing across both levels has run on the first routed top
(`runs/hake_sf_flat_timing.txt`): setup met, the same hold misses. RTL
freeze is declared at commit 4a9f8b7 (see Status). Every miss stands in
[signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures name the run that made them; the runs are listed in
[runs/runs.rst](runs/runs.rst). The SRAM timing is the kit's typical-only view
derated by 10 %, so every timing figure that crosses a macro is an estimate.
Bench, coverage and mutant figures come from the top's whole run of
2026-12-22 (working tree of commit f7c7aa1; recorded in
[runs/signoff.csv](runs/signoff.csv)) unless the row says otherwise; slice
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
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; slice 28 of 30 and 18 of 20 | CI `ci-bench-top`, slice whole run |
| Line and branch coverage | 90 % | 100 % lines, 99.7 % branches (top); 100 % and 100 % (slice) | `--only coverage` |
| Top setup at SS, placed | within about 5 % of 1.176 ns | +14.5 ps, no failing endpoint (commit 70b1b80); -218.1 ps on `res_valid` alone in the build of the RTL-freeze commit, met after the tree's repair | top place |
| Paths into or out of a macro or slice at the top, func, SS, placed | at least 60 ps | 14.5 and 22.0 ps on two slice pins (`init_done` of the east column), every other pin at least 164 ps | top place, commit 70b1b80 |
| Top setup at SS after the clock tree | slack at least 0 | -73.0 ps on one endpoint (`res_valid`), next +13.7 ps; hold +32.2 ps at FF | top clock tree, build of the RTL-freeze commit |
| Top timing on the global routes, func | setup at SS and hold at FF at least 0 | setup +8.5 ps, hold +8.5 ps, TNS 0 | top global route, build of the RTL-freeze commit |
| Top clock tree | skew and insertion measured | insertion 708 ps, skew over the flops 111 ps at SS; the four slices' registers within 7 ps of each other | `make top-clock-report` on that build |
| Top global routing, M2 to M7 | no overflow | none at a 10 % layer adjustment (7 at the platform's 25 %), 727,699 um of wire | top global route, build of the RTL-freeze commit |
| Channels between slices | at most 12 um | 11.99 um | `make check-channels` |
| Top global routing, new grid and padded placement | no overflow, timing met | no overflow, 924,525 um of wire; setup -91.0 ps at SS on one endpoint (`u_slice_3/bist_fail[8]` to `u_core_regs.hold_status[4]`), hold +18.0 ps at FF | top global route, build of commit 4a9f8b7's netlist with the flow of commit ff23357 |
| Top static IR drop | at most 2.5 % per rail (top share of 3 %) | 6.97 % VDD, 6.57 % VSS on the freeze build's grid; 2.41 % and 1.84 % with the present grid; both on stand-in signal wiring of the global routes, not on a routed top | `signoff run --only power,ir` on a copy of the freeze build's global routes |
| Top detailed routing and GDS | clean | no violation after 8 passes (3 h 31 min on 14 threads), no antenna fault, 696,693 um of wire, GDS merged with the slices; sign-off's routing, DRC and lvs (three M2 shapes) failed on the database that the post-route repair wrote without the router's patches; on the database of commit 1c715ee's repair routing and lvs pass, DRC not finished | top whole run, 2026-12-22 |
| Top setup, SS, routed, 3 modes | slack at least 0 | +0.8 ps (`func`), +3,917.8 ps (`shift`) | top whole run |
| Top hold, every corner, routed | slack at least 0 | -17.7 ps at FF in `func` and `bist` (5 endpoints); -419.1 ps at SS in `shift` (26 endpoints, APB-to-core chain links); `prdata` output hold -250.2 ps in `shift` | top whole run |
| Top slew, routed | at most 320 ps | 498.7 ps at SS on a wire repeater, 55 pins over | top whole run |
| Top clock slew and port skew | clock slew at most 60 ps, port skew at most 58.8 ps | clock slew 90.0 ps at TT on 331 pins; port skew 62.0 ps at FF | top whole run |
| Top static IR drop, routed | at most 2.5 % per rail (top share of 3 %) | 2.41 % VDD, 1.84 % VSS | top whole run |
| Paths into or out of a macro or slice at the top, func, SS, routed | at least 60 ps | at least 72.6 ps (`u_slice_1/cpl_holders[2]`); the post-route repair swapped 146 cells to low threshold | `make check-macro-slack` on the routed top of 2026-12-22 |
| Top clock tree, routed | skew and insertion measured | core tree 693.8 ps insertion, 154.7 ps skew over the flops at SS; APB tree 142.1 ps, 5.0 ps; slice pins driven 262.5 to 312.4 ps ahead | `make top-clock-report TOP_CLOCK_STAGES=6_final`, same build |
| Flat timing across both levels | closes in all three modes | setup met (+0.8 ps at SS); hold -17.7 ps (`func`, FF), -419.1 ps (`shift`, SS), -8.3 ps at the slices' scan inputs | `make flat-timing`, same build, `runs/hake_sf_flat_timing.txt` |
| Route ECO, global routes, one corner a session | setup and hold at least 0, slew at most 320 ps, clock slew at most 60 ps at TT, no overflow | setup +37.3 ps and hold +16.0 ps (`func`, SS), hold +6.7 ps (`func`, FF), hold +20.5 ps (`shift`, SS), +11.6 ps (`shift`, FF); no pin over the slew limit; worst clock pin slew 45.9 ps at TT; no overflow, 804,324 um; estimated wires, port skew not estimated | `make top-eco` through its global routes, then `make top-eco-estimate` (`runs/hake_sf_eco_estimate.txt`) |
| Top gate-level runs, crossings, equivalence, coverage, mutants | clean, 90 %, 26 of 30 and 14 of 20 | crossings 9 of 9 and equivalence passed; gate-level runs 24 of 24 failed at the RTL of that run and pass 24 of 24 with the slices' assertions armed (commit 1b3f2bc, `--only gatesim`); lines 100 %, branches 99.7 %; mutants 28 of 30 and 19 of 20, and 29 of 30 with the way RAM model of commit 939305d (`--only mutants`) | top whole run; `--only` runs named |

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
side at 60 ps or more, its first whole sign-off run and flat timing (both
with the misses below), and the project's own checks of the targets that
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

Open: the top's sign-off misses of its first whole run (hold in every
mode, most of it in `shift`, where the APB tree's registers sit 552 ps
ahead of the core tree's on `scan_clk`; slew on 55 pins; clock slew at TT
and the port registers' skew), which the route ECO of commit bb700a5
answers on its global routes' estimate, with its detailed routing,
finish step and whole run still to come; flat timing's hold misses; two mutant survivors
of the top (`hake_core_regs.sv` lines 237 and 245) for which no check
from the specification was found (route record); `make signoff` run as
one command; and the register files' power in the drop analysis (the
limits add their estimate to the Liberty power where the requirements
give it as the whole). Each miss is a row of [signoff/pending](signoff/pending).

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
LEF and Liberty), `make top-place` and `make top-final` (the top through
placement, or to GDS), `make flat-timing` (both levels flat, every mode at SS
and FF), `make top-power-sources` (the bump feed points for sign-off's IR
check), `make signoff` (both levels from a clean checkout to GDS, both
sign-off runs and the project's own checks, each step run to its end; not yet run end to end), and
`make check-all` (the project's own checks, each with a `-fails`
target that shows it failing on a bad input from `tests/cases/`).

Thread counts are pinned in `flow/slice.mk` and `flow/top.mk` (8 a stage,
14 for the top's detailed router), since a run repeats exactly only at the
same count. On the 15-core machine of commit 1466880 the slice takes
2 h 37 min from synthesis to its views, and the top about 1 h 10 min to
its global routes, 3 h 31 min of detailed routing on 14 threads, 9 min for
the finish step with the post-route repair, and 47 min for its whole
sign-off run.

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
