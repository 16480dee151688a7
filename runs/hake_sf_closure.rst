Top closure with one detailed routing
=====================================

The top used to reach sign-off through three full detailed routings (flow
variants ``eco``, ``post`` and ``fix``), each of which tore up every wire.
That chain took about 7.5 h and never ran to its end as one ``make
signoff``. The flow now routes the top in detail once and finishes with one
ECO that routes only the nets it changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Flow variant
   * - Global route and the flow's repair
     - ``top-route-repair``
     - ORFS ``grt`` with ``pre_grt.tcl`` and ``post_grt.tcl``
     - ``base``
   * - APB tree delay for shift, clock leaf splits, a new global route with
       the strips beside the slices closed below M6, slew and hold
     - ``top-route-repair``
     - ``eco_shift.tcl``, ``eco_route.tcl`` (with ``strips.tcl``),
       ``eco_repair.tcl``
     - ``route``
   * - Margin repairs on the final global routes: clock chains from the
       ports, clock leaves, slew drivers, then hold in ``func`` and in
       ``shift``
     - ``top-route-margin``
     - ``eco_margin.tcl`` (three sessions)
     - ``route``
   * - The one detailed routing, fill and finish
     - ``top-route-detail``
     - ORFS ``5_2_route`` and ``finish``
     - ``route``
   * - ECO on the routed database and its extraction, routing of the changed
       nets alone, fill, finish and GDS
     - ``top-eco``
     - ``eco_fix.tcl`` (two sessions), ``eco_detail_route.tcl``
     - ``eco``

Why the ECO's detailed routing stopped
--------------------------------------

Earlier ECOs that kept the old wires stopped in the router with
``DRT-1231`` (a pin of an untouched net without an access point), so each
routed the whole top again. The smallest case that shows it needs no ECO at
all: the routed slice (``5_2_route.odb`` of ``make slice-final``), routed
in detail again with nothing changed. Scratch runs on 4 threads (not
committed)::

   [INFO DRT-0199]   Number of violations = 205.      (first pass)
   [INFO DRT-0199]   Number of violations = 205.      (second pass)
   [ERROR DRT-1231] Pin u_queue.g_entry\[2\].u_entry.q\[40\]$_DFF_P_/SE does not have access point

All 205 markers are ``Metal Spacing`` on M1 (72) and M2 (133), and every
one has a clock net as a source, for example::

   violation type: Metal Spacing
       srcs: net:VSS net:clknet_0_u_queue.g_entry\[2\].u_entry.gated_clk
       bbox = (50.1300, 64.7730) - (50.1660, 64.7910) on Layer M1

The clock tree's nets carry a non-default rule (double spacing). Read back
from its own clean result, the router holds the clock wires that it laid
next to the rails and neighbouring pins to that rule, cannot clear them,
and tears up untouched nets around them until one of their pins has no
access point. With the rule taken off the 49 nets that carry it, the same
unchanged database read 0 markers after the first pass. Sign-off holds
every net to the LEF's spacing, not to that rule's.

The same slice with 15 buffers inserted before flop inputs (45 nets
changed) then showed what an ECO needs besides:

.. list-table::
   :header-rows: 1

   * - Form
     - Markers by pass
     - End
   * - Every net guided, rule kept
     - 234, 208
     - ``DRT-1231`` in the third pass, on the same pin
   * - Rule off, only the changed nets guided
     - 26, 2, 2, 2
     - two M2 shorts between a new buffer's net and an old wire that ran
       over the buffer's site; the old nets had no guides and stayed
   * - Rule off, the changed nets and the 71 nets with M1 or M2 wires over
       a new or moved cell guided (the latter on their old guides)
     - 631, 12, 1, 0
     - clean after 13 min 44 s on 2 threads

The released ECO uses the last form (``eco_fix.tcl`` with
``eco_wires.tcl``, routed by ``eco_detail_route.tcl``, since the flow's own
``detail_route.tcl`` stops on a database where not every net has guides).
The cause lies in the router, and the workaround changes nothing that
sign-off checks; it stands in ``signoff/pending`` as ``drt_reroute``.

Hold buffers of the clock-tree stage
------------------------------------

The tree stage of the first build below inserted 5,970 hold buffers
(``RSZ-0032``), all ``BUFx2_ASAP7_75t_R``, 435.2 um2. The repair was
replayed on ``4_1_pre_repair.odb`` in a scratch flow variant (placement
parasitics, both corners, the flow SDC) and each buffer was classed by the
worst hold path through it:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Area (um2)
   * - Scan links (QN to SI), west region
     - 2,004
     - 3,301
     - 240.6
   * - Scan links, east strip
     - 655
     - 969
     - 70.6
   * - West data ports to the input registers
     - 141
     - 1,064
     - 77.6
   * - Registers to register file inputs
     - 199
     - 585
     - 42.6
   * - ``scan_in`` to the first flop of a chain
     - 7
     - 29
     - 2.1
   * - East credits to ``u_east``
     - 2
     - 11
     - 0.8
   * - Register to register
     - 5
     - 6
     - 0.4
   * - ``scan_en`` to SE
     - 41
     - 5
     - 0.4

4,990 of the buffers sit in the west region (30,796 cells before the
repair, 35,785 after).

* Scan links. The chains were stitched by location alone, so 3,126 of the
  6,508 links joined flops under two different clock gates; 2,367 of those
  needed buffers, against none of the 1,700 links within one leaf. The
  data path of such a link is only the flop's clock-to-QN (36 to 38 ps).
  Most of them failed only against the tree stage's 20 ps margin: 2,177 of
  the 2,659 endpoints met hold with none. The SI hold check of ``SDFH`` has
  no condition, so sign-off's ``func`` and ``bist`` modes time it too.
  Fix: the top's chains are stitched by clock net first, then by location
  (``scan_stitch_chains -by_clock 1``), and the tree stage's margin is
  10 ps; the 15 ps and 25 ps margins against detailed routing are added on
  the final global routes.
* Register file inputs. The register files' Liberty asks 50 ps of hold on
  every input, and their clock copy stood on the same leaf as the
  registers around them. Fix: the copy is fed one stage up the tree
  (``post_cts.tcl``); in the replay this took these buffers from 561 to 3
  with at least 186.6 ps of setup into the macros at SS.
* West data ports. A real requirement of the port budget: the minimum input
  delay of 0 counts from the registers' mean arrival, the input path has no
  common clock path to credit, and the input registers' leaves are late.
  For ``u_west.request_data[66]`` at FF the path missed by 74.3 ps before
  repair. Left as it is.
* ``scan_en``. Only the flow SDC times it; every sign-off mode holds it
  constant. Five buffers, left as they are.

The replay's estimates for the fixes together were 1,850 to 2,250 buffers
against 5,970; the count of the build with them is below.

While replaying the shift mode, OpenSTA disabled the clock gates'
CLK-to-GCLK arc when SE is held at 1 ("Disabled by constant"), so in the
flow's own shift sessions the registers behind the 111 clock gates have no
clock arrival (4,756 of 6,515 register clock pins). The flow's shift hold
repair therefore covered the ungated registers only. The shift constraints
now hold the scan flops' SE pins instead of ``scan_en``; on the build of
commit 7ee3a55, ``make flat-timing`` clocks 6,516 of 6,516 register and
macro clock pins at the top alone, 1,556 of 1,556 in the slice alone and
12,736 of 12,736 flat, in ``func``, ``bist`` and ``shift`` at SS and FF
(record Core reset repair and the untimed paths).

The first build: one routing and the ECO
----------------------------------------

Built on 2026-12-24 from an empty build folder, step by step with the make
targets above (``make slice-views``, ``top-netlist``, ``top-place``,
``top-cts``, ``top-orfs-grt``, ``top-route-repair``, ``top-route-detail``,
``top-eco``), on the flow files of commit bb3ae16. Two
scratch trials shared the machine with it, so its times are longer than
on an idle machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - Slice, synthesis to views
     - 8
     - 51 min (00:15 to 01:06 UTC)
     - its own finish step repaired hold (11.1 ps against its 12 ps
       target) and routed the slice again, as before
   * - Top synthesis
     - 1
     - 1 min, beside the slice
     -
   * - Top floorplan and placement
     - 8
     - 12 min
     -
   * - Clock tree and its repair
     - 8
     - 2 min 20 s
     - 5,970 hold buffers; setup +0.6 ps, hold +19.8 ps (placement
       estimate)
   * - Global route and its repair
     - 8
     - 7 min 50 s
     - no overflow; 265 hold buffers, 238 repeaters
   * - Repairs on the global routes (``eco_shift``, ``eco_route``,
       ``eco_repair``)
     - 1
     - 9 min
     - setup -1.8 ps, hold 20.0 ps, one slew pin
   * - Margin sessions (clock, ``func``, ``shift``)
     - 1
     - 5 min
     - two clock delay buffers out, ``delaybuf_17_clk`` moved beside the
       clk port, 13 clock pins given a buffer of their own, 14 slew
       drivers swapped, 252 hold buffers in ``func`` and 75 in ``shift``
   * - Detailed routing
     - 14
     - 1 h 54 min, peak 27.6 GB
     - markers by pass 24,852; 5,112; 4,400; 197; 13; 1; 1; 0;
       713,793 um of wire
   * - Fill and finish
     - 8
     - 5 min 20 s
     -

The estimate of these global routes
(``runs/hake_sf_route_estimate.txt``, ``make top-route-estimate``) read
setup -1.8 ps at SS, hold 14.2 ps at FF in ``func`` and 25.0 ps in
``shift``, no slew miss, and 3 register clock pins over 60 ps at TT
(69.8 ps at ``u_match.g_entry[21].line_mask[9]``). The 13 buffers of the
clock session had made that leaf worse: each added its input to a leaf
whose driver stood 35 um from its registers, so the clock session now
splits leaves instead (``clock_leaf.tcl``). The routed layout's own
extraction then read setup +9.7 ps at SS, hold +6.5 ps at FF in ``func``
and -7.7 ps in ``shift``, and 5 pins over the slew limit: the estimate had
read ``shift`` hold 32.7 ps better than the wires.

The estimate against the extraction
-----------------------------------

``make rc-compare RC_LEVEL=top`` (``scripts/rc_dump.tcl``,
``scripts/rc_fit.py``) compares each net's global-route estimate with the
routed top's SPEF, 10,988 nets of 10 um or more, and fits the layer values
that would centre the estimate (``build/rc/top/report.txt``)::

   Layer   R ohm/um present  fitted  ratio    C fF/um present  fitted  ratio
   M2               46.231  33.131  0.717           0.1845  0.1641  0.889
   M3               36.325  33.752  0.929           0.1540  0.1599  1.038
   M4               20.308  20.598  1.014           0.1894  0.2123  1.121
   M5               19.300  18.668  0.967           0.1716  0.1848  1.077
   M6               11.862  11.548  0.974           0.1761  0.1755  0.996
   M7               12.531  12.047  0.961           0.1470  0.2147  1.461

   Extracted over estimated (median, 5th and 95th percentile)
   Route um     nets   C before             C after              R before             R after
   10+         10988    1.052  0.687  1.354   1.020  0.665  1.236   0.933  0.709  1.097   0.994  0.836  1.193
   100-200      2245    1.145  0.563  1.449   1.056  0.559  1.308   0.964  0.745  1.096   1.000  0.888  1.168

Coupling is 62 % of the extracted capacitance, so the spread comes mostly
from each net's neighbours and layer changes, which no layer value can
take out: the fit centres the estimate, and the 95th percentile (1.24 in
capacitance after the fit) sets the margins. The worst nets the estimate
undershoots are long nets on M6 and M7 (``_15179_``, 63 um, 57 of them on
M7, 1.36 times in capacitance and 1.69 times in resistance). The same
comparison on the routed slice (M2 to M5 only) gave ratios of 0.78 to
1.12 and a median of 1.005. ``set_wire_rc -clock`` has no effect on the
global-route estimate, only on the placement one. The fitted values are
committed as ``flow/top/route_rc.tcl`` (generated, with its generator
named) and sourced by ``layer_rc.tcl`` since the commit that adds the section below;
the build above used the platform's values.

The ECO on the routed top
-------------------------

``make top-eco`` on that layout, with its own extraction
(``8_1_eco_func.log``, ``8_2_eco_shift.log``)::

   [INFO FLW-0851] Before the repair (func): 5 slew and 0 capacitance violations, setup 9.7 ps, hold 6.5 ps
   [INFO FLW-0871] 16 strip obstructions taken out
   [INFO FLW-0863] 32 nets with a pin over 288 ps at SS, 20 drivers swapped
   [INFO FLW-0851] After the hold repair (func): 1 slew and 0 capacitance violations, setup 9.7 ps, hold 10.1 ps
   [INFO FLW-0851] Before the repair (shift): 1 slew and 0 capacitance violations, setup 4194.9 ps, hold -7.7 ps
   [INFO FLW-0851] After the hold repair (shift): 1 slew and 0 capacitance violations, setup 4152.7 ps, hold 10.1 ps
   [INFO FLW-0870] 168 cells placed, moved or resized; 482 other nets with wires over them routed again
   [INFO FLW-0865] 328 nets to route again, 46501 keep their wires, non-default rule taken off 239 nets

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Why
   * - Clock leaves split
     - 6 (``u_match`` entries 0, 1, 21, 23 and 31)
     - a register clock pin at 52.2 to 72.1 ps at SS, against 60 ps at TT
   * - Drivers swapped to ``BUFx16f``
     - 20 of 32 nets
     - a pin over 288 ps at SS (worst ``place12041/A`` 339.1 ps); the other
       12 nets have drivers that are not buffers or already the strongest
   * - Hold buffers, ``func``
     - 13
     - 13 endpoints under 10 ps at FF
   * - Hold buffers, ``shift``
     - 123
     - 108 endpoints under 10 ps at FF, the worst the APB side's copies of
       the core's held registers (``u_apb.copy_status[4]``, -7.7 ps), which
       the global routes had put 32.7 ps better
   * - Nets routed again on their old guides
     - 482
     - M1 or M2 wires over one of the 168 new, moved or resized cells

Its detailed routing (``eco_detail_route.tcl``, 14 threads) routed the 810
guided nets in 29 min 52 s at a peak of 27.5 GB; markers by pass 5,957;
406; 212; 34; 10; 10; 2; 2; 0, and 714,001 um of wire. The first pass
still visits the whole die (11 min), as the router's passes do.

Whole runs of the first build
-----------------------------

``signoff run signoff/hake_slice.toml -j 3 --record`` (03:26 to 03:42 UTC,
``runs/hake_slice_signoff.txt``)::

   SIGNOFF PASS hake_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.4 ps at SS and hold +11.0 ps at FF, as in the slice's runs of
2026-12-22 and 2026-12-23; IR drop 0.33 % (VSS); the outline goal
(``die_area_um2`` at most 19,776) passes at 19,775.6 um2.

``signoff run signoff/hake_sf.toml -j 8 --record`` (04:40 to 05:11 UTC; its
console was replaced in ``runs/hake_sf_signoff.txt`` by the run after the
ECO's second run, below)::

   fail slew/func/SS: 1 pins over; worst place12041/A 0.3417 ns (at most 0.32)
   SIGNOFF FAIL hake_sf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Flow target
     - First build
     - Build of record before (85252fb, three routings)
   * - Setup, ``func`` at SS
     - 0
     - +25 ps
     - +9.8 ps (``u_match.completion_victim[1]`` to ``u_match.g_entry[12].victim_mask[3]``)
     - +19.5 ps
   * - Hold at FF, every mode
     - 0
     - +15 ps
     - +8.8 ps (``u_snoop.fetched_holders[8]`` to ``u_match.g_entry[0].index[0]/SI``)
     - +9.8 ps
   * - Slew at SS
     - 320 ps
     - 288 ps after routing
     - 341.7 ps at ``place12041/A`` (``bist_addr[1]``, behind an ``INVx4``), one pin
     - 308.0 ps
   * - Register clock pins at TT
     - 60 ps
     - 52 ps at SS
     - 42.7 ps
     - 49.9 ps
   * - clk port skew, TT / FF
     - 58.8 ps
     -
     - 37.2 / 34.4 ps
     - 45.2 / 48.3 ps
   * - IR drop, VDD / VSS
     - 2.5 %
     -
     - 2.46 / 1.89 %
     - 2.46 / 1.89 %
   * - Power at TT
     -
     -
     - 349.4 mW
     - 349.3 mW
   * - Detailed routings of the top
     -
     - one and one ECO
     - one (1 h 54 min) and the ECO's (30 min, 810 nets)
     - three full ones

DRC, LVS, routing, crossings, equivalence, gate-level runs (24 of 24),
coverage (100 % of lines, 99.68 % of branches) and mutants (30 of 30, 20 of
20) pass. The one slew pin sits behind an inverter, which the ECO's slew
step did not swap: it swapped buffers only. It now gives an inverter the
strongest inverter (``ECO_FIX_STRONG_INVERTER``).

Flat timing across both levels (``make flat-timing FLAT_JOBS=4``, 3 min,
``runs/hake_sf_flat_timing.txt``) closes in every mode at both corners:
setup +9.8 ps at SS, hold +8.8 ps at FF.

The clock report (``make top-clock-report``) on the final layout: insertion
625.3 ps and skew over the flops 148.4 ps at SS (442.0 and 112.4 ps at TT);
the slices' flops land 17.8 ps after the west region's mean and the east
strip's 1.4 ps before it at TT. 173 pins of the clock network read over
60 ps at TT (worst ``u_apb_clock_mux/B1`` at 176.4 ps, on the ``scan_clk``
wire to the mux, and the trunk net ``clknet_3_1_0_core_clk_regs`` at up to
148.9 ps), so the report fails there (``FLW-0949``) and the fast corner was
not written (the file of the earlier build's fast corner is removed).

The project's own checks (``make -f flow/checks.mk check-all``) first read
6 passed and 4 failed: the scan shift simulation and the four-state
simulation did not compile, at either level, since 336b239. That commit
gave the way macro's model an idle check through the testbench's
package, which these simulations do not compile, and Icarus does not parse
a package function called as a statement. Both scripts now compile a copy
of the models with the check taken out.

The ECO again, with the inverter swap
-------------------------------------

``make top-eco`` was run again on the same routed layout (flow variant
``route`` of the first build) with the ECO of commit c946b83, which gives an
inverter driver the strongest inverter (05:11 to 05:47 UTC, 36 min)::

   [INFO FLW-0857] _34113_ INVx4_ASAP7_75t_R to INVx13_ASAP7_75t_R: bist_addr\[1\], place12041/A 339.1 ps
   [INFO FLW-0857] _34116_ INVx4_ASAP7_75t_R to INVx13_ASAP7_75t_R: bist_addr\[4\], place12035/A 306.7 ps
   [INFO FLW-0851] After the slew repair: 0 slew and 0 capacitance violations, setup 9.7 ps, hold 6.5 ps
   [INFO FLW-0870] 170 cells placed, moved or resized; 484 other nets with wires over them routed again
   [INFO FLW-0865] 332 nets to route again, 46495 keep their wires, non-default rule taken off 239 nets

Its detailed routing routed 816 nets in 27 min 4 s (markers by pass 5,929;
389; 180; 14; 8; 8; 0; 714,005 um of wire). The whole run that followed
(``signoff run signoff/hake_sf.toml -j 8 --record``, 05:49 to 06:20 UTC,
console in ``runs/hake_sf_signoff.txt``)::

   SIGNOFF PASS hake_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +9.9 ps at SS, hold +8.8 ps at FF in every mode, worst slew 315.0 ps
at SS (``wire23271/A``), register clock pins 42.7 ps at TT, clk port skew
37.2 ps at TT and 34.5 ps at FF, IR drop 2.46 % (VDD) and 1.89 % (VSS),
power 349.4 mW; DRC, LVS, gate-level runs, coverage and mutants as in the
first whole run. The pending row of the slew pin was taken out before
this run. Flat timing on it closes
with setup +9.9 ps at SS and hold +8.8 ps at FF, the own checks read 10
passed and 0 failed, and the clock report fails at TT as before (173
clock network pins over 60 ps).

Clock and hold changes, judged at global route
----------------------------------------------

The flow of the commit that adds this section changes the clock tree and
the scan chains, and was run up to its final global routes (flow variant
``route``) in a second build folder, from the first build's slice:

* The top's chains are stitched by clock net first, then by location
  (``scan_stitch_chains -by_clock 1``).
* Each register file's clock copy is fed one stage up the tree
  (``post_cts.tcl``).
* The tree stage's and global route's hold margin is 10 ps
  (``HOLD_SLACK_MARGIN``); the margin sessions add the 15 and 25 ps.
* The tree builder spaces its trunk buffers at most 60 um apart
  (``CTS_BUF_DISTANCE``), and no hop of a slice's clock chain is longer
  than 50 um (``SLICE_CLOCK_HOP``).
* Each clock mux is held beside its port during global placement.
* The clock session spreads the buffer chains fed from a clock port
  evenly along their wire, adding buffers where a hop would exceed 60 um,
  and splits slow leaves in two instead of giving pins buffers of their
  own; no clock delay buffer is taken out by name.
* The global-route estimate takes the fitted layer values (``route_rc.tcl``).
  This last change was made after the second build's global routes, which
  therefore used the platform's values.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Second build
   * - Hold buffers of the tree stage
     - 5,970
     - 1,195
   * - Setup after the tree's repair, SS (placement estimate)
     - +0.6 ps
     - +5.7 ps
   * - Final global routes, setup at SS / hold at FF (``func``)
     - -1.8 / 14.2 ps
     - -18.0 / 15.5 ps
   * - Final global routes, hold at FF (``shift``)
     - 25.0 ps
     - 25.0 ps
   * - Final global routes, pins over the slew limit at SS
     - 0
     - 3
   * - Register clock pins over 60 ps at TT (estimate)
     - 3, worst 69.8 ps
     - 0, worst 43.6 ps
   * - Clock network pins over 60 ps at TT (estimate)
     - 218, worst 149.4 ps (``wire21830/A``)
     - 142, worst 101.7 ps (``wire16279/A``)

The tree builder moved the core clock mux back to about 25 um from the
clk port in both builds (25.4, 144.5 um against the port's 0, 127.5 um), so
the hold during global placement did not keep it there; the clock root is
not beside its port. The second build was not routed in detail.
