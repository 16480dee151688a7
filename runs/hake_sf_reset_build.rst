Core reset repair and the untimed paths: one build
==================================================

Four repairs, made at their causes and laid out in one build: two RTL
defects seen at the ports and two constraint gaps that left paths
untimed. The RTL, bench and constraint changes are commit 738d11a; the two
flow fixes found on a first build's global routes are commit 7ee3a55.

The first build of this change started from an empty build folder on
2026-12-24 at 16:48 UTC. Its machine was stopped at 20:45, during the
top's detailed routing, and its build folder was lost; what it showed up
to then is below. The build that this record's figures come from is the
second, started from an empty build folder on a new machine at 20:50 UTC
with ``make -k -j 3 signoff`` at commit 7ee3a55, the flow at which it
ran.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Change
   * - ``rst_n`` low at one rising edge of ``clk`` reset the top a cycle
       before the slices; completions and lookup credits of lookups issued
       before the reset reached the cleared top (assertions
       ``hake_match_table.sv:387`` and ``hake_arbiter.sv:212``, stale
       results on ``res``)
     - the synchronized reset reached the top's modules directly and each
       slice through one register
     - the top's modules take it through one register too (``top_rst_n``),
       so the whole core is reset at the same edges. No other registered
       copy of a reset reaches part of the block: the APB reset has its
       own synchronizer and feeds the APB side alone, and no module below
       the top or the slice registers its reset.
   * - Control writes that started in the first cycles after ``rst_n``
       rose completed with ``pslverr`` 1
     - the APB side failed a waiting access from its synchronized copy of
       the core's active state, which lags the core by an echo round trip,
       and the core refused requests until that echo had come back
     - the core answers every request, also in reset (the acknowledge has
       no reset), and refuses one in reset or not yet seen low since the
       reset ended; the APB side fails nothing on its own
   * - In ``shift`` the registers behind clock gates had no clock
     - ``scan_en`` held at 1 at the port reaches the gates' SE, and the
       timer then passes no edge through a gate
     - ``scan_en`` is held at the scan flops' SE pins; the gates take it as
       a timed input
   * - The collar select was untimed in ``func`` and ``bist``
     - case analysis held the select buffer's output (top) and the
       ``bist_en`` port (slice)
     - no case analysis on the select at either level; the anchor buffer
       is gone from the RTL and the flow

Tests, seen to fail before the repair
-------------------------------------

``test=core_reset`` gains, within its one run:

* four resets with ``rst_n`` low at exactly one rising edge (falling
  150 ps before it, rising 150 ps after) in mid-traffic, each followed at
  once by ``CTRL.enable`` whose setup phase is sampled at the first or
  second rising edge of ``pclk`` after ``rst_n`` rises, then traffic that
  must drain;
* one such reset while BIST runs, then BIST again, which must pass;
* 18 control writes around the end of resets of 2 to 30 and 60 to 100
  cycles (shorter and longer than the echo): 12 whose setup phase is
  sampled at the first or second ``pclk`` edge after ``rst_n`` rises, each
  carried out with ``pslverr`` 0, and 6 whose access phase is sampled 5 to
  15 ns before ``rst_n`` rises, each refused with no effect.

The bench's models now treat the edge at which ``rst_n`` is first seen low
and the three after it as reset, since the core's outputs launched before
its reset acts can still leave at those edges.

Run on a copy of the checkout with the RTL before commit 738d11a, the run
failed with ``hake_arbiter.sv:212: slice 3 returned more credits than it
was given``; with only the reset repair in the copy, it failed with ``APB
write of CTRL.enable just after a one-edge core reset: pslverr 1, expected
0``. With both repairs it passes, and with seeds 2 to 9 as well.

Build stages
------------

From ``build/signoff_steps.txt`` of the second build (``make -k -j 3
signoff``). Beside the slice the machine also ran a clean-checkout CI run
(13 min 14 s) and the router trial below.

::

   top-netlist         20:50:29  20:52:02   1 thread
   slice-final         20:50:29  22:00:00   8 threads
   slice-views         22:00:00  22:00:26   1
   slice-clock-report  22:00:00  22:01:12   1
   signoff-slice       22:00:26  22:19:12   4   PASS
   top-place           22:00:26  22:20:08   8
   top-cts             22:20:08  22:23:21   8
   top-route-repair    22:23:21  22:53:07   8
   top-route           22:53:07  01:16:38  14   (the one detailed routing and finish)
   top-eco             01:16:38  02:04:12  14
   top-power-sources   02:04:12  02:04:14   1
   flat-timing         02:04:12  02:08:19   4   PASS
   check-all           02:04:12  02:09:53   1   10 of 10
   top-route-image     02:09:53  02:09:59   1
   top-clock-report    02:08:19  02:12:42   1   status 2: 73 clock network pins over 60 ps at TT
   signoff-top         02:04:14  02:47:49   8   FAIL (electrical, record)

``make -k -j 3 signoff`` ran as one command for 5 h 57 min, against the
5 h aimed at; the slice, slowed by the CI run and the router trial beside
it, and the top's detailed routing set the length.

What the first build's global routes showed, and the two flow fixes
-------------------------------------------------------------------

That build's first repairs on the global routes read setup -186.8 ps at SS. Two
causes, read from the worst paths of ``make top-route-estimate``'s script
on the repaired database (``report_checks -format full_clock_expanded``):

* Match entry 11's clock gate, an ``ICGx1``, drove five buffers spread over
  120 um (y 29 to 151 um): 26.7 fF, 407 ps of slew and 200 ps of delay at
  SS. At the clock tree it drove one buffer. The repair step
  ``eco_route.tcl`` lifts the leaf of a port register that arrives more
  than 20 ps after the port registers' mean onto the driver of its
  parent; here that driver was the gate, and the later leaf splits copied
  the lifted leaf twice on the gate's output. A leaf is now lifted only
  onto a buffer (``FLW-1041`` otherwise). Entry 11's leaf keeps its place;
  on the new global routes the port register farthest from the port
  registers' mean at FF is ``u_east.g_snoop[2].stored[4]``, 31.4 ps from
  it, against 58.8 ps allowed.

* With that fixed, setup read -63.0 ps at SS: ``top_rst_n$_DFF_P_``, the
  new register of the core reset, sits at the die's west edge beside the
  reset synchronizer and was clocked at a leaf (810 ps at SS), and its
  reset tree (800 ps) reaches the match entries' gate enables, whose gates
  the tree clocks at 554 ps. The repair step now feeds its clock pin two
  levels up its tree (``FLW-1044``, from ``clknet_1_1_0_core_clk_regs``),
  which takes out about 150 ps.

The step was run again from ``eco_route.tcl`` on the same global routes:
setup -5.5 ps, hold +20.0 ps, one slew pin after ``eco_repair.tcl``; after
the margin sessions setup -5.5 ps at SS, hold +15.9 ps in ``func`` and
+25.0 ps in ``shift`` on the estimate. The remaining worst paths end at
match entries' gate enables from ``u_match.victim_mid`` and
``u_match.completion_valid`` (-31.6 and -21.8 ps before that repair).

The second build, with both fixes from its start, gave the same figures
at every step up to the detailed routing: 1,016 hold buffers at the tree,
2,516 in ``eco_shift``, setup -23.8 ps and hold 9.5 ps on the new global
routes (``FLW-0982``), -5.5 ps and 20.0 ps after ``eco_repair``
(``FLW-0985``), then 14 hold buffers in ``func`` (hold 15.9 ps) and 315
in ``shift`` (25.0 ps).

The ``shift`` repairs now see every register
--------------------------------------------

``eco_shift.tcl`` and the margin session in ``shift`` read
``constraints/hake_sf_shift.sdc``. Figures of the second build, the same as
the first's: Before, they saw only the registers
outside clock gates; now every register is clocked there (see Clock pins
below). The first shift session found 2,261 endpoints under its 25 ps hold
margin (worst -53.6 ps after the APB tree's delay chain, total -39.7 ps
below zero) and inserted 2,516 hold buffers, most on scan links (its last
endpoints: ``u_snoop.g_entry[21].tag[22]/SI``,
``u_east.g_slot[15].stored[36]/SI``), +0.2 % of cell area. The margin
session in ``shift`` added 315 more. The tree stage's own hold repair,
with the flow SDC, inserted 1,016 (5,970 on the earlier layout of
2026-12-24 in the record Top closure with one detailed routing, 1,195 on
the tree of that record's section Clock and hold changes).

Detailed routing and the ECO
----------------------------

The one detailed routing (``make top-route-detail``, 14 threads) took
2 h 17 min with a peak of 27.6 GB; markers by pass 25,233; 5,600; 4,910;
264; 16; 9; 2; 2; 0, and 678,652 um of wire
(``logs/asap7/hake_sf/route/5_2_route.log``).

``make top-eco`` then read the routed layout's own extraction
(``8_1_eco_func.log``, ``8_2_eco_shift.log``)::

   [INFO FLW-0851] Before the repair (func): 2 slew and 0 capacitance violations, setup 1.6 ps, hold 16.0 ps
   [INFO FLW-0851] After the clock pins: 2 slew and 0 capacitance violations, setup 1.6 ps, hold 9.7 ps
   [INFO FLW-0863] 18 nets with a pin over 288 ps at SS, 16 drivers swapped
   [INFO FLW-0851] After the hold repair (func): 0 slew and 0 capacitance violations, setup 1.6 ps, hold 13.0 ps
   [INFO FLW-0864] 31 cells new or changed, 55 nets changed in func
   [INFO FLW-0851] Before the repair (shift): 0 slew and 0 capacitance violations, setup 3384.8 ps, hold 0.2 ps
   [INFO FLW-0851] After the hold repair (shift): 0 slew and 0 capacitance violations, setup 3384.8 ps, hold 10.6 ps
   [INFO FLW-0870] 40 cells placed, moved or resized; 156 other nets with wires over them routed again
   [INFO FLW-0865] 73 nets to route again, 42926 keep their wires, non-default rule taken off 250 nets

Seven clock leaves were split (register clock pins at 52.1 to 57.8 ps at
SS), 16 drivers swapped to ``BUFx16f``, one hold buffer added in ``func``
and 9 in ``shift``. In ``shift``, with every register now clocked, the
routed layout read hold +0.2 ps before the ECO: the global routes' repair
at 25 ps had covered the scan links into and out of gated registers.

The ECO's routing of the 73 changed nets and the 156 nets over moved cells
left markers by pass 3,892; 108; 65; 9; 9; 0. The whole ``top-eco`` step,
with fill, finish and GDS, took 47 min.

Whole runs
----------

``signoff run signoff/hake_slice.toml``: ``SIGNOFF PASS hake_slice: 29
passed``, with the same figures as the slice's earlier run (record passed;
``runs/hake_slice_signoff.txt``).

``signoff run signoff/hake_sf.toml`` (``runs/hake_sf_signoff.txt``)::

   FAIL  electrical   16 of 19 items passed, 490 s
           fail slew/func/SS: 1 pins over; worst place12052/A 0.3232 ns (at most 0.32)
   FAIL  record       17 of 21 items passed, 0 s
           fail cell_area_um2: 6517, recorded as 6888.5 (within 138)
           fail excepted_endpoints: 452, recorded as 596 (within 0.02)
           fail exceptions: 22, recorded as 23 (within 0.02)
           fail wire_length_um: 6.787e+05, recorded as 7.14e+05 (within 1.43e+04)
   SIGNOFF FAIL hake_sf (not signed off): 28 passed; failed: electrical, record

Setup +2.7 ps at SS (``func``, ``bist``), hold +9.4 ps (``shift`` at SS)
and +11.7 ps at FF, IR drop 2.46 %, register clock pins 45.1 ps at TT,
power 349.2 mW, DRC and LVS clean, mutants 30 of 30 and 20 of 20, coverage
100 % of lines and 99.67 % of branches. The slew pin ``place12052/A``
(323.2 ps at SS) was under the ECO's 288 ps threshold on the flow's own
extraction, so the ECO left it. Record compares with the figures of the
earlier layout: one exception fewer (the collar select's case analysis is
gone), 144 fewer excepted endpoints, less cell area and wire. This
build's figures are now in ``runs/signoff.csv``; no run has judged them
yet. Flat timing (``make flat-timing``): setup +2.7 ps at SS, hold
+11.7 ps at FF, PASS. The own checks: 10 of 10. The top's clock report
fails: 73 clock network pins over 60 ps at TT after the ECO (worst
``clone_1_u_core_clock_mux/B1``, 135.2 ps), 173 on the earlier layout.

Second ECO round and the whole runs again
-----------------------------------------

On 2026-12-25 the layout of that build was carried one step further,
by a second round of the same ECO on the first round's layout (``make
top-eco-final``, flow variant ``final``, at commit c425788, the flow at
which it ran), and both whole runs were made again.

Cause of the slew pin. On the routed layout the flow's extraction read
``place12052/A`` at 234.9 ps at SS; on the first round's layout it read
323.2 ps, the figure that sign-off read too. Neither cell had moved and
the wire of ``net12040`` (``place12053/Y`` to ``place12052/A``, 159 um on
M6) was the same segment for segment in both DEF files, but the net's load
had grown from 33.4 to 43.8 fF: nets that the first round routed again
now ran beside it. A round's own routing can so push a pin that it did
not touch over the limit, and only a look at the round's result finds it.

The second round reads the first round's layout and extraction
(``8_3_final_func.log``, ``8_4_final_shift.log``; the shift log was
written as ``8_3_final_shift.log`` and renamed when the target took its
present log names)::

   [INFO FLW-0851] Before the repair (func): 1 slew and 0 capacitance violations, setup 2.7 ps, hold 13.8 ps
   [INFO FLW-0857] place12053 BUFx3_ASAP7_75t_R to BUFx16f_ASAP7_75t_R: net12040, place12052/A 323.2 ps
   [INFO FLW-0863] 3 nets with a pin over 288 ps at SS, 1 drivers swapped
   [INFO FLW-0851] After the hold repair (func): 0 slew and 0 capacitance violations, setup 2.7 ps, hold 13.8 ps
   [INFO FLW-0851] Before the repair (shift): 0 slew and 0 capacitance violations, setup 3382.8 ps, hold 10.7 ps
   [INFO FLW-0870] 1 cells placed, moved or resized; 9 other nets with wires over them routed again, 9 of them without guides given new ones
   [INFO FLW-1031] 11 nets to route

The two other pins over 288 ps (``place12751/A`` 306.5 ps and
``wire19024/A`` 299.2 ps at SS) already have the strongest buffer as their
driver and were left. Detailed routing of the 11 nets left markers by pass
408; 33; 6; 0 and took 25 min; the round with its finish took 35 min.

Two faults of the stage came to light on the way, and both are mended in
``flow/top/eco_fix.tcl``:

- On the first round's layout only the nets that round routed keep
  global-route guides, so the nine nets over the resized cell, whose wires
  were destroyed, had no guides and would not have been routed (the first
  attempt was stopped with 10 nets to route). Such a net is now made anew
  ahead of the incremental global route, as the func session's new nets
  already were, so that it gets guides. On the routed layout every net has
  guides, so the first round is unchanged by this. (The first attempt was
  stopped with 2 nets to route; a second stopped at once with a Tcl parse
  error, STA-0341, because the script was edited while it was being read.)
- Making a net anew destroyed its port: in the second attempt one of the
  nine was ``scan_out[5]``, and sign-off's crossings check stopped on the
  netlist (``Incompatible re-declaration of wire \scan_out``); that run
  was stopped. The stage now makes the port and its pin shape again with
  the net, and ends with an error (FLW-0872) if the ports differ from those
  it read. That check was seen to fail on a copy of the first round's
  layout with one port removed, and the final layout has its 408 ports.

Margins at the finish. The finish of the second round (its fill step,
``flow/top/eco.tcl``) swaps cells of failing paths to their
low-threshold twins of the same footprint, so no wire changes. It aimed
at 65 ps around the macros and slices and at zero elsewhere, which left
setup +2.7 ps at SS and the worst slice side at 68.2 ps (the results of
the first whole run below). It now aims at the flow's margins in the
final layout: ``TOP_FINAL_SETUP_MARGIN`` (25 ps) on every path and
``TOP_FINAL_MACRO_SLACK`` (75 ps) around the macros and slices (commit
7144bb7). Rerun alone (``make top-eco-finish TOP_ECO_VARIANT=final``,
5 min), it read
(``logs/asap7/hake_sf/final/6_1_fill.log``)::

   ECO: every clock takes 60.0 ps of setup uncertainty
   ECO: 10 macro clock pins and 4 register clock pins take 110.0 ps of setup uncertainty; 0 paths from a macro to an output port are not covered
   ECO: 0 slew and 0 capacitance violations, worst setup slack -22.3 ps with the targets, worst hold slack 13.8 ps
   ECO: round 1, 5 failing paths, 43 cells swapped
   ECO: 43 threshold voltage swaps, worst setup slack now 6.6 ps with the targets, worst hold slack 13.8 ps

The five paths were the two match-table clock gate enables, the
unexpected-response flag, a slice credit count and a status bit. Flat
timing then read setup +31.6 ps at SS for the top alone (+19.4 ps flat,
inside the slice), hold unchanged; the worst macro or slice side is now
82.9 ps (``u_snoop.u_ram.u_macro/wdata_in[1]``). The earlier final
layout's databases were kept aside until the whole run below had judged
the new one.

The second round's layout was judged once before the finish aimed at the
margins (that layout's own whole run, 04:47 to 05:30 UTC): ``SIGNOFF PASS
hake_sf: 30 passed``, worst slew 306.6 ps at SS (``place12751/A``), setup
+2.7 ps at SS, hold +9.4 ps (``shift`` at SS). Flat timing passed, the own
checks gave 10 of 10 (worst slice side 68.2 ps), and ``runs/signoff.csv``
took that run's cell area, wire and power. After the finish was rerun with
the margins, the top's whole run (06:10 to 06:45 UTC) failed record alone,
on the setup figure that had grown from 0.002682 to 0.031639 ns against
the recorded one; ``runs/signoff.csv`` then took that run's setup and hold,
and the top was run again.

Whole runs of the final layout (the slice's files are those of the build
above):

- ``signoff run signoff/hake_sf.toml -j 8`` (``runs/hake_sf_signoff.txt``):
  ``SIGNOFF PASS hake_sf: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``, from 06:45 to 07:14 UTC. Setup +31.6 ps at SS
  (``func``, ``bist``; ``u_east.init_done_relay[2]`` to ``u_bist.phase[1]``),
  hold +9.3 ps (``shift`` at SS, ``scan_in[10]`` to a scan input of
  ``u_snoop``) and +11.7 ps at FF, worst slew 306.6 ps at SS
  (``place12751/A``), IR drop 2.46 % (VDD) and 1.89 % (VSS), register
  clock pins 45.1 ps at TT, power 349.2 mW, DRC and LVS clean, mutants 30
  of 30 and 20 of 20, record passed.
- ``signoff run signoff/hake_slice.toml -j 4`` (``runs/hake_slice_signoff.txt``):
  ``SIGNOFF PASS hake_slice: 29 passed``, from 05:31 to 05:49 UTC, on the
  slice of the build above (unchanged since), record passed.
- ``make flat-timing``: PASS; setup +31.6 ps at SS for the top alone and
  +19.4 ps flat (inside the slice), hold +11.7 ps at FF (``shift``),
  12,736 of 12,736 clock pins clocked in every mode and corner.
- ``make -f flow/checks.mk check-all``: 10 of 10; the top's worst macro or
  slice side 82.9 ps at ``u_snoop.u_ram.u_macro/wdata_in[1]``; LVT 2,834
  of 42,850 cells, SLVT none.
- ``make top-clock-report``: 73 clock network pins over 60 ps at TT, worst
  ``clone_1_u_core_clock_mux/B1`` 135.2 ps, as on the first round's layout.
  The report now also lists those pins by net
  (``runs/hake_sf_clock_6_final_typical.txt``, rerun with
  ``TOP_CLOCK_STAGES=final:6_final``): 41 pins on 15 nets just below the
  match table's key clock gates (up to 96.6 ps), 7 on the ``scan_clk``
  input's repeater chain to the clock mux (up to 135.2 ps, a path that
  only ``shift`` uses), 5 on one leaf-level net of ``core_clk``
  (112.1 ps), 13 on three trunks of ``core_clk_regs`` (up to 63.6 ps), 5
  on the slices' clock trunks (up to 75.4 ps) and 2 on a delay buffer's
  net.
- ``make handoff``: the views of both levels (``doc/integration.rst``),
  about 5 min.

Where the tree stage's hold buffers sit
---------------------------------------

``scripts/hold_buffer_groups.tcl`` (``HB_DB`` set to the tree stage's
``base/4_cts.odb`` of this build) groups the 1,016 hold buffers by the pins
that each chain of them joins::

   414 buffers   141 chains  logic:Y -> flop:D:u_west
   250 buffers    64 chains  port:dreq_data -> logic:A
   195 buffers    64 chains  port:hreq_data -> logic:A
    41 buffers    34 chains  flop:QN:u_match -> flop:SI:u_match
    30 buffers    10 chains  port:srsp_data -> logic:A
    13 buffers    10 chains  flop:QN:u_snoop -> flop:SI:u_snoop
    12 buffers     5 chains  port:scan_in -> logic:A
    11 buffers    11 chains  flop:QN:u_east -> flop:SI:u_east

and 50 more in smaller groups. 898 sit on the 141 west request and
response inputs (``hreq``, ``dreq`` and ``srsp`` data and valid), in a
chain between each port and its input buffer and another between that
buffer and its ``u_west`` register; 87 on scan links inside the top's
modules; 15 on ``scan_in`` and ``scan_en``; 16 elsewhere. A hold report
in OpenROAD on the final layout (flow extraction, ``hake_sf_func.sdc``,
FF) shows the cause on ``hreq_data[5]``: the input delay counts from the
reference register of the mean clock arrival, which the fast corner's
early derate puts at 303.5 ps, while ``u_west.request_data[5]`` is clocked
at 356.7 ps under the late derate; with 8 ps of uncertainty and 4.1 ps of
hold time, a minimum input delay of 0 needs about 65 ps on the path. The
path has 9 buffers and +60.6 ps of hold there, so the stage over-repaired
it. The row ``hold_buffers`` stays open: the cause is found, not fixed.

Clock pins that each mode reaches
---------------------------------

``make flat-timing`` counts, in each of its sessions, the register and
macro clock pins of the view and those that a clock of the mode reaches
(``runs/hake_sf_flat_timing.txt``, build of commit 7ee3a55):

.. list-table::
   :header-rows: 1

   * - View
     - ``func`` SS / FF
     - ``bist`` SS / FF
     - ``shift`` SS / FF
   * - top alone (its registers, 3 register files, 4 slice views)
     - 6,516 of 6,516
     - 6,516 of 6,516
     - 6,516 of 6,516
   * - slice alone (1,544 registers, 12 way macros)
     - 1,556 of 1,556
     - 1,556 of 1,556
     - 1,556 of 1,556
   * - flat (both netlists)
     - 12,736 of 12,736
     - 12,736 of 12,736
     - 12,736 of 12,736

Every register is clocked in every mode at both corners. Before the
change, the closure record counted 4,756 of 6,515 register clock pins with
a clock in the top's ``shift`` sessions; on the slice,
``make -f flow/flat.mk flat-timing-clock-fails`` (the slice's ``shift``
with ``scan_en`` held at its port) still shows the fault: 1,483 of 1,556
unclocked, and the session fails.

The router trial again
----------------------

The pending row ``drt_reroute`` (a fault of the router) was tried again on
this build: the routed slice before its ECO (``5_route.odb``) was routed
once more with nothing changed, at 4 threads. The first pass left 244
markers and the second optimization pass stopped with ``DRT-1231`` on
``u_queue.g_entry[2].u_entry.q[40]$_DFF_P_/SE``, as before. Tried once
more on 2026-12-25 (04:54 to 05:22 UTC, the same database, script and
thread count): 244 markers after the first and the second pass, then
``DRT-1231`` on the same pin in the third. The row stays.

CI
--

``make ci`` now runs coverage at both levels and the slice's mutants.
On the loaded machine of this build, lock to mutants took 2 min 6 s for the
slice and 3 min 29 s for the top.
