Top routing and power grid
==========================

The build of the RTL-freeze commit (4a9f8b7) met timing on its global routes
(``func`` setup +8.5 ps at SS, hold +8.5 ps at FF, no overflow). Its
detailed routing did not converge, and a drop analysis of its grid failed the
IR limit. These runs found the causes. Every figure here comes from the run
named beside it. None of these builds reached a routed database.

Detailed routing of the freeze build
------------------------------------

The router ran on 8 threads from ``5_1_grt.odb`` with the global routes of a
10 % layer adjustment on M2 to M7 (``detailed_route -droute_end_iter 1``, so
two passes, and the marker report of the second).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Peak memory
   * - 0
     - 50,858
     - 44 min 43 s
     - 21.8 GB
   * - 1
     - 20,365
     - 1 h 10 min
     - 23.7 GB

Almost every marker of the second pass lies in the west region and the east
strip, on M2 to M4 (``scripts/drc_markers.py``, excerpt in
``hake_sf_route_markers.txt``):

::

   markers 20365
   west region    16663
   east strip      3661
   channels          34
   slice              7

The same database, cell area over bin area (x 0 to 50 um is the west region,
x 370 to 380 um the east strip; the register files stand at x 13 um between
y 108 and 200 um):

::

   cell area share of each 10 x 10 um bin (%), build of 4a9f8b7 on its global routes
      y \ x    0  10  20  30  40 | 360 370
     240      0   0   0   8  29 |   0   0
     220     51  68  67  73  46 |   0   0
     200     64  84  39  60  52 |   3   0
     180     61  16  64  66  52 |  12  41
     160     60  10  69  78  57 |  22  76
     140     71  15  41  44  54 |  36  81
     120     49  12  46  50  58 |  28  83
     100     43  44  58  51  45 |  20  72
      80     49  56  64  63  50 |   1   7
      60     35  65  74  72  58 |   1   0
      40     13  35  46  49  23 |   0   0

The densest markers sit where the cells do: west of the slices' west pins and
around the register files (x 0 to 60 um, y 60 to 160 um), and in the east
strip's block (x 360 to 380 um, y 100 to 160 um). Global placement had
stopped on a divergence and fallen back to a snapshot at an overflow of
0.223, so these bins never spread to the 62 % target. On top of that, the
10 % adjustment let global routing fill M2 and M3 over these cells, where
pin access needs the tracks. The picture of the second pass
(``img/hake_sf_route_trial.png``) shows the wiring packed in the west region
and the east strip, and M6 filling the horizontal channel.

Global routing with the lower layers held back
----------------------------------------------

The same tree was routed globally with adjustments of 0.50 on M2, 0.35 on M3,
0.15 on M4 and M5 and 0.10 on M6 and M7 (``flow/top/pre_grt.tcl``).

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Overflow
     - M2 demand
     - M3 demand
     - M6 demand
     - Wire length (um)
   * - 0.10 on M2 to M7
     - 0
     - 248,228
     - 295,853
     - 182,543
     - 727,699
   * - 0.50, 0.35, 0.15, 0.10
     - 0 (after 17 extra iterations)
     - 165,675
     - 260,535
     - 219,179
     - 790,496

Power grid and drop
-------------------

Sign-off's ``ir`` check cannot judge a database whose signal nets are only
globally routed (``extraction found no routed net``). It was run on a copy of
the freeze build's ``5_1_grt.odb`` with stand-in signal wires (a spanning
tree over each net's pins on the layers of its global route, 631,285 um) and
with the 6,253 cells added after the floorplan joined to the supplies. The
stand-in wires only change the top cells' switching power, 2.4 mW of the
341.15 mW in total (four slices at 78.88 mW from their own run, 19.1 mW in
the register files, 6.5 mW in the top's cells).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst node
   * - M6 and M7 straps at 10.8 um only (4a9f8b7)
     - 6.97 %
     - 6.57 %
     - ``u_slice_2`` at the middle of its M5 pin straps (y 67.242 um)
   * - as above, one 0.288 um M6 pair on each slice row's centre line
     - 4.17 %
     - 3.82 %
     - ``u_snoop`` register file
   * - as above, with a 0.544 um pair
     - 2.49 %
     - 2.30 %
     -
   * - 0.288 um centre pair, M7 over each slice on its pin straps, M5 and M6
       at 2.7 um over the register files (now in ``flow/top/pdn.tcl``)
     - 2.41 %
     - 1.84 %
     - ``u_slice_3`` at x 287.88, y 67.242 um

The analysis feeds a block at the middle of each supply pin shape. With the
M6 straps at 10.8 um alone, a slice's current ran 3 to 10 um along its
0.12 um M5 pin straps (3.86 ohm/um) to the nearest M6 strap, 40.0 of the
48.8 mV on ``u_slice_2``. The bumps down to M6 and M7 took 5 to 9 mV. The
0.544 um pair did worse than expected because its M5 to M6 vias are modelled
at 1.97 ohm against 0.74 ohm for the 0.288 um strap. The new grid leaves
0.09 points of margin on VDD, measured on the stand-in wiring and not yet on
a routed top.

Sign-off's ``drc`` on a GDS of the grid, streamed by the flow, found no marker
on V5 to V8 in the 219 windows it ran. The cut spacings in the DEF are 34 nm
on V5, 46 nm on V6 and V7 and 74 nm on V8, against 33, 45, 45 and 57 nm in
the deck, so the M6 to M7 cut pitch of 0.078 um stands.

The same run showed that the top's GDS merge stops on the register files
(``LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell``), because
``GDS_ALLOW_EMPTY`` is read as one regular expression. It is now ``fake.*``,
and the slice's own GDS is merged through ``ADDITIONAL_GDS``.

Build with the new grid and padded placement
--------------------------------------------

The next build started again from the freeze commit's netlist with the grid
above, two sites of padding on each side in global placement and one in
detailed placement, and the held-back lower layers in global routing. Three
flow faults showed up on the way and are fixed in the hooks:

* The slice clock chains (``flow/top/post_cts.tcl``) found the horizontal
  channel from the clock mux's height. Legalization had moved the mux to
  y 144.72 um, above the channel's lower edge, so the chains' midpoints
  landed on the die's top edge and found no site (DPL-0036). The channel is
  now found from the slices' own edges.
* Repair after global routing put repeaters on long wires over the slices,
  and 41 of them found no row within the legalizer's default reach of 500
  sites and 100 rows (DPL-0036, on the tree of the freeze build, with and
  without padding). The flow's legalization there now reaches 100 um.
* The clock tree's buffers and the repair's repeaters are legalized without
  the padding.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - clock tree, after repair
     - +0.6
     - +18.1
     - latest slice's registers at 739.4 ps, six stages behind the mux
   * - global routes, after repair
     - -91.0, one endpoint
     - +18.0
     - no overflow, 924,525 um of wire, 1,194 repeaters for slew, 192 hold
       buffers

The one failing path runs from ``u_slice_3/bist_fail[8]`` to
``u_core_regs.hold_status[4]`` across the die, 543 ps of it in three wire
repeaters over the slices:

::

   u_slice_3/bist_fail[8] (hake_slice)     564.1  1035.0
   wire22512/Y (BUFx16f_ASAP7_75t_L)        54.2  1089.1
   place13499/Y (BUFx12f_ASAP7_75t_L)      196.7  1285.8
   wire22094/Y (BUFx16f_ASAP7_75t_L)       102.8  1388.6
   wire22092/Y (BUFx16f_ASAP7_75t_L)       243.2  1631.8
   ...
   u_core_regs.hold_status[4]/D                   1849.1   slack -91.0

Cell area over bin area on these global routes, as in the table above (the
register files stand at x 13 um between y 108 and 200 um):

::

   cell area share of each 10 x 10 um bin (%), build with the new grid on its global routes
      y \ x    0  10  20  30  40 | 360 370
     240     41  67  67  71  57 |   3   0
     220     49  66  57  52  37 |   6   0
     200     20  30  23  20  23 |   7  34
     180     30  14  55  53  41 |  11  50
     160     40  12  37  55  49 |  19  69
     140     70  14  37  47  36 |  25  72
     120     44   7  29  44  38 |  24  73
     100     17  38  42  50  35 |   9  58
      80     18  45  44  48  33 |  16  30
      60     16  35  49  54  28 |   8  17
      40     32  51  50  50  41 |   7   0
      20     28  49  44  46  36 |   2   0

The densest bin fell from 84 to 79 % in the west region and from 83 to 76 %
in the east strip, and the logic now uses the west region's whole height.
The first pass of detailed routing (8 threads) then left half the
violations of the freeze build:

.. list-table::
   :header-rows: 1

   * - Build
     - Violations after pass 0
     - Time of pass 0
     - Wire after pass 0 (um)
   * - freeze build, 10 % adjustment
     - 50,858
     - 44 min 43 s
     - 644,481
   * - new grid, padding, lower layers held back
     - 25,666
     - 47 min 58 s
     - 814,493

The padding spread the west region's logic, and the wire grew by 17 % over
the tree of the freeze build routed with the same adjustments (790,496 um).
Global placement again diverged and fell back to a snapshot at an overflow
of 0.223, so the padding alone did not make it converge.

Global placement that converges
-------------------------------

Global placement diverged in every build (GPL-0998) and fell back to a
snapshot at an overflow of about 0.22. These trials all start from the
padded build's placement without pins (``3_2_place_iop.odb``), run only the
timing-driven placement and legalization on 2 threads, and read slack in
``func`` at SS with placement parasitics. Bin share is cell area over the
free area of a 10 x 10 um bin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global placement
     - Final overflow
     - Densest bin, west / east (%)
     - Worst slack (ps)
   * - base
     - the padded build
     - diverged
     - 0.223
     - 59.2 / 79.1
     - +14.4
   * - legal100
     - held registers on free sites, none overlapping
     - diverged
     - 0.222
     - 59.1 / 73.1
     - -52.9 (``scan_out[11]``)
   * - keep0
     - as legal100, repair buffers left out of placement
     - converged
     - 0.099
     - 69.9 / 72.6
     - -510.2
   * - e200
     - as legal100, east block 200 um
     - diverged
     - 0.199
     - 58.1 / 53.3
     - -80.9 (``scan_out[11]``)
   * - e200td_rt0
     - as e200, second timing repair at 0.40, routability mode off
     - converged
     - 0.0998
     - 57.6 / 53.0
     - -218.7 (``scan_out[11]``)
   * - final150
     - as e200td_rt0 with a 150 um east block
     - converged
     - 0.0994
     - 59.2 / 61.5
     - +26.3, TNS 0

Two things kept global placement from converging. Its second timing-driven
repair came at an overflow of 0.2, when the density penalty was already
high, and swapped 4,500 to 6,000 buffers, after which the wire grew 20 to
35 % within 30 iterations. The routability mode saved its snapshot at the
first iteration and restarted every pass from there, so the repair point
at 0.40 never fired inside it. In addition, the east block of 100 um took
582 more registers into a stretch that already held about 720, so the held
registers alone filled 45 to 59 % of it, and the placement without pins
left about a fifth of the held registers on top of each other.

The flow now puts every held register on free sites with one free site on
each side (``flow/top/flop_guide.tcl``), holds ``u_east``'s in a 150 um
block, runs the second repair at an overflow of 0.40 with the routability
mode off, and lets the legalizer reach any row (a repeater over
``u_slice_3`` found none within 100 rows, DPL-0036). ``scan_out[11]``
decides the east block's height: the last register of that chain sits in
the east strip and its port in the south-west corner, so a taller block
cost it up to 219 ps. Routing congestion with the routability mode off was
not looked at.

The final150 placement then went through the clock tree with the present
hooks: setup +0.6 ps at SS and hold +19.8 ps at FF after repair (-83.6 and
-112.9 ps before it), the latest slice's registers at 741.5 ps. Hold repair
put in 5,970 buffers, most of them on the west edge's input registers
(``u_west.request_data``), against 5,511 in the padded build and 5,828 in
the freeze build. Its global routing, with the held-back lower layers, ended
with no overflow and 806,997 um of wire after 15 extra iterations in 8 min
56 s, against 924,525 um in 20 minutes for the padded build. Repair and
detailed routing of it were not run.

The converging placement through repair and detailed routing
-------------------------------------------------------------

This build (``build/hake_sf``) is the final150 placement above: the netlist,
floorplan and placement without pins of the padded build (commit 4a9f8b7's
RTL, commit ff23357's flow, which is unchanged up to that step), then global
placement onwards with commit 6ab5c6b's flow (its ``flop_guide.tcl`` was read from a
scratch copy of equal content), clock tree, global routing with repair and
detailed routing on 8 threads.

Clock tree, from ``make top-clock-report`` on ``4_cts.odb`` (placement
estimate, ``runs/hake_sf_clock_4_cts_*.txt``): at SS the flops' mean
insertion delay is 708.7 ps and their skew 103.1 ps (111.9 ps with the
register files), the slices' clock pins are driven 283.9 to 292.0 ps ahead
of that mean, and the skew over the top's and the slices' flops is
147.5 ps. At FF the figures are 369.5 ps and 71.5 ps.

Repair after global routing (``5_1_grt.log``, 19 min 44 s):

::

   [INFO RSZ-0034] Found 263 slew violations.
   [INFO RSZ-0038] Inserted 367 buffers in 213 nets.
   max displacement            78.4 u
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
          0* | ... |  -48.392 | ... | scan_out[11]
       final | ... |    1.522 | ... | u_match.g_entry\[1\].u_wait_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0046] Found 253 endpoints with hold violations.
          0 | ... | -17.148 | -35.790 | u_east.res_credit_in$_SDFF_PN0_/D
      final | ... |  20.004 |   0.000 | u_match.g_entry[16].victim_mask[0]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 178 hold buffers.

The global routing after repair still has no overflow. On that database the
own macro-slack check (``make check-macro-slack``, ``func`` at SS, global
route parasitics) passes: every side of a macro or slice keeps at least
100.8 ps (``u_slice_3/bist_fail[11]``), the -12.4 ps of the padded build on
``u_slice_3/bist_fail[0]`` is gone. The scan shift simulation
(``make check-scan``) shifts all 28 chains of that database with its slices.

Detailed routing, first pass (``5_2_route.log``):

::

   [INFO DRT-0199]   Number of violations = 21948.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    285      0    571      0     35      0     39      0
   EOL                  0   1150      0    198      0    193      0     42      0      4      0      1
   Metal Spacing       57    454      0   1192      0    526      0    518      0     17      0     19
   Recheck              7   2648      0   1748      0    555      0    151      0    121      0     64
   Short                0   1175     39    392     20    484     54    423      5     97      3     32
   eolKeepOut           0   6834      0    639      0    954      0    174      0     24      0      3
   [INFO DRT-0267] cpu time = 05:20:01, elapsed time = 00:41:04, memory = 20790.14 (MB), peak = 23596.35 (MB)

Detailed routing on 8 threads (``5_2_route.log``), pass by pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Largest class
   * - 0
     - 21,948
     - 41 min
     - M2 eolKeepOut 6,834
   * - 1
     - 4,308
     - 62 min
     - M2 eolKeepOut 1,743
   * - 2
     - 3,842
     - 40 min
     - M2 eolKeepOut 1,563
   * - 3
     - 158
     - 20 min
     - not recorded
   * - 4
     - 2
     - 4 min
     - not recorded
   * - 5
     - 0
     - not recorded
     - none

The router ended with no violation after 2 h 47 min at a peak of 25.2 GB,
and its antenna check found no net and no pin in violation. The finishing
step (fill, ``6_final.odb``, SPEF, netlist and the GDS merged with the
slice's) took 134 s without the flow's timing metrics
(``SKIP_REPORT_METRICS``): 148,655 instances with fill, 100,519 um2 of cell
area with fill. The picture of the routed top is ``img/hake_sf_route.png``
(``make top-route-image``).

Clock tree on the routed layout, from ``make top-clock-report
TOP_CLOCK_STAGES=6_final`` (extracted ``6_final.spef``,
``runs/hake_sf_clock_6_final_*.txt``): at SS the flops' mean insertion delay
is 696.3 ps and their skew 144.9 ps (103.1 ps on the placement estimate);
the slices' clock pins are driven 264.3 to 301.5 ps ahead of that mean, and
the skew over the top's and the slices' flops is 181.8 ps. At FF the
figures are 378.4 ps and 118.0 ps. The skew grew on the routed wires
between ``u_match``'s registers (earliest) and ``u_east``'s slot registers
(latest); the tree was not rebuilt for it.

The own checks on ``6_final`` (``make -f flow/checks.mk check-all``, 9 of 10
passed):

::

   check_vt        PASS  top SLVT 0 % of 45,159 cells, slice 0 % of 14,054
   check_channels  PASS  widest channel 11.976 um
   check_scan      PASS  28 of 28 chains at the top, 4 of 4 in the slice
   four_state      PASS
   check_macro_slack (top, 6_final.spef, func, SS)  FAIL
       u_slice_3/bist_fail[10]   -55.5 ps
       u_slice_1/cpl_holders[3]   41.4 ps
       every other side of a macro or slice at least 81.1 ps
   check_macro_slack (slice)  PASS  93.7 ps
   the five checks on spoilt inputs fail as they should

The macro-slack check on the global routes had found +100.8 ps on the
same build; the two misses on the extracted wiring were not diagnosed
before the build was lost (below).

The build remade on a new machine
---------------------------------

The machine that held the routed build was replaced. Both levels were made
again from an empty ``build/`` with the committed files: the slice with
``make slice-final slice-views`` (commit c38f654's flow, 8 threads), then
the top with ``make top-place top-cts top-route top-final`` (8 threads a
stage, the detailed router on 14 from commit 5af0a61).

The new machine takes about twice as long per thread. The slice's stage
times (8 threads), against the slice record's (its clock tree, global and
detailed route times are of its pass 4, an earlier build of the slice, so
they compare only roughly; its routed database check is of pass 5, the
present flow, with the same 140 hold buffers and 14,479 nets):

.. list-table::
   :header-rows: 1

   * - Stage
     - This machine
     - Earlier machine
   * - clock tree
     - 2 min 15 s
     - 58 s
   * - global route
     - 4 min 52 s
     - 165 s
   * - detailed route (16 passes here, 5,790 markers after the first)
     - 60 min 42 s
     - 1,898 s (20 passes)
   * - routed database check and its hold repair (routes every net again)
     - 72 min 11 s
     - 2,143 s
   * - whole slice build, synthesis to views
     - 2 h 37 min
     - not recorded

The slice's whole run on the remade slice (``signoff run
signoff/hake_slice.toml -j 4 --record``, 28 min 41 s) ends ``SIGNOFF PASS
hake_slice: 27 passed``; every figure it writes to ``signoff.csv`` is the
same as before but the bench's BIST count, 2,827 cycles against 2,826.
``make slice-clock-report`` wrote the same six clock reports.

The top repeats the lost build step for step so far: after the clock tree
setup -83.6 ps and hold -112.9 ps before repair, +0.6 and +19.8 ps after,
5,970 hold buffers (``4_1_cts.log``); global routing 806,997 um with no
overflow, then 263 slew violations, 367 buffers, 6 threshold voltage swaps
for setup and 253 hold endpoints (``5_1_grt.log``). Stage times: global
placement 24 min 32 s, detailed placement 3 min 41 s, clock tree 6 min 59 s,
global routing with repair 26 min 40 s (178 hold buffers, as before).
Detailed routing started on 14 threads at 16:55 UTC on 2026-12-21. Its
first pass ended with 21,948 violations, the same count as the lost
build's first pass on 8 threads and the same breakdown by layer, after 58 min 10 s (41 min 4 s on the
old machine). Its result and the whole run of the top are not part of this
record.

How far the global routes' estimate is from the extracted wires
---------------------------------------------------------------

The routed top's macro-slack misses (-55.5 ps) lay on paths that the
repair after global routing had left above zero. To see how far the
estimate that the repair works on moves once the wires are real, every
setup endpoint of the routed slice was timed twice in ``func`` at SS with
propagated clocks (a scratch script, not committed): on ``5_1_grt.odb``
with global-route parasitics and the flow's layer values, and on
``6_final.odb`` with the flow's extraction.

::

   endpoints            4,111
   extracted - estimate median +4.3 ps, 5th percentile -28.6 ps, worst -56.8 ps
   endpoints with estimated slack under 50 ps: median +54.4 ps, 5th percentile +42.6 ps
   endpoints with estimated slack 50 to 150 ps: median +12.6 ps, 5th percentile -23.3 ps

The estimate is not optimistic on the whole, but a single path moves by up
to 57 ps either way (the worst are the slice's queue registers, near the
hold buffers that the routed database check added). A repair that aims at
zero before detailed routing cannot hold a 60 ps target afterwards.

Where the macro-slack misses come from
--------------------------------------

The own check had passed on the lost build's global routes (+100.8 ps),
but that run used placement parasitics and ideal clocks. The remade
build's ``5_1_grt.odb`` was timed again the way its repair sees it: flow
SDC, global-route parasitics, propagated clocks (a scratch script run with
``make top-orfs-run``, not committed). The worst pins of the slices then
already sit under 60 ps:

::

   u_slice_1/bist_fail[1]      5.2 ps
   u_slice_3/bist_fail[11]    32.2
   u_slice_3/bist_fail[3]     35.7
   u_slice_3/cpl_holders[9]   65.0
   u_slice_3/bist_fail[0]     66.4
   u_slice_3/bist_fail[10]    69.7   (-55.5 ps on the lost build's extracted wires)
   u_slice_1/cpl_holders[3]   88.5   (41.4 ps on the lost build's extracted wires)

The path through ``u_slice_3/bist_fail[10]`` leaves the slice at 1,002 ps
(its clock pin at 450 ps, the view's clock-to-output 552 ps), crosses the
die to ``u_core_regs.hold_status[4]`` through three BUFx16f wire
repeaters, three BUFx3 and two OR5 gates (704 ps from the slice pin to the
register's input, 161.5 ps on one repeated segment), and is captured by a
register whose clock arrives at 1,823 ps (69.7 ps of slack). The flow's repairs aim at zero, so every path
that the estimate puts between 0 and about 120 ps can end under 60 ps once
routed. Ways to close it, none tried yet: the 60 ps target as extra setup
uncertainty at the ends of these paths already in the repairs after the
clock tree and after global routing (the post-route stage below does this
on extracted wires, but may only swap cells there); and for the
``bist_fail`` paths, which carry the BIST result to a status register, a
register stage beside each slice, an RTL change that this report would
give the reason for.

The 60 ps target in the repair after global routing
----------------------------------------------------

From this record's last commit on, the repair that follows global routing
works with the target: ``flow/top/macro_margin.tcl`` (sourced by
``pre_grt.tcl``) gives the clock pins of the macros and slices, and of the
registers at the end of paths out of them that keep less than 160 ps on
placement parasitics, 80 ps of setup uncertainty over the SDC's 35 ps (the
60 ps target and 20 ps for the way detailed routing moves a path), and
``post_grt.tcl`` takes it back to 35 ps before the SDC is written for
routing. Only the outputs whose own slack is under the bound are searched,
since a search through one pin times the whole top again (the first
version, which searched all 638 outputs, had not finished after 11
minutes and was stopped).

The remade build's clock tree was taken through global routing again with
it (``make top-orfs-grt``, 8 threads, 17 min 7 s):

::

   FLW: 26 of 638 macro outputs searched; 10 macro clock pins and 18 register clock pins take 115.0 ps of setup uncertainty for the repair; 0 paths end at ports
   [INFO GRT-0018] Total wirelength: 791960 um          (no overflow on any layer)
   [INFO RSZ-0038] Inserted 238 buffers in 157 nets.    (367 without the margin)
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
          0* | ... | -137.335 | ... | u_core_regs.hold_status\[4\]$_DFFE_PP_/D
       final | ... |    0.100 | ... | u_core_regs.hold_status\[4\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 19 instances: 4 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0032] Inserted 265 hold buffers.            (178 without the margin; hold +20.0 ps)
   FLW: setup uncertainty back to 35 ps on 28 clock pins

The same timing as above on the new ``5_1_grt.odb`` (flow SDC, global-route
parasitics, propagated clocks): the worst slice pins now keep 71.2 ps
(``u_slice_3/cpl_mid[0]``), 80.1 ps (``u_slice_3/bist_fail[9]``) and more,
where they kept 5.2 ps without the margin. The wire is 15,037 um shorter;
global routing itself changed because the router orders nets by their
slack, which the margin's timing update set. The detailed routing of the
build without the margin was stopped in its second pass to give the cores
to this one; this global routing was routed in detail later (below).

Repair after detailed routing
-----------------------------

``flow/top/eco.tcl`` now runs in the top's finish step
(``POST_DENSITY_FILL_TCL``). It extracts the routed top, gives the clock
pins of the macros and slices, and of the registers at the end of paths out
of them that keep less than 80 ps, 95 ps of setup uncertainty (the SDC's
35 ps and the 60 ps target), and swaps the regular-threshold cells of every
failing path to their low-threshold twins, a round at a time. A twin has
the same footprint and pins, so no wire changes. Trials of the stage on a
copy of the routed slice (``make -f flow/slice.mk slice-orfs-run``, one
thread):

::

   target 130 ps (a test value, to force misses):
   ECO: 12 macro clock pins and 11 register clock pins take 165.0 ps of setup uncertainty
   ECO: worst setup slack -100.0 ps with the macro target, worst hold slack 16.6 ps
   ECO: round 1, 18 failing paths, 39 cells swapped
   ECO: 39 threshold voltage swaps, worst setup slack now -57.1 ps with the macro target, worst hold slack 15.8 ps

   target 60 ps:
   ECO: worst setup slack 19.4 ps with the macro target, worst hold slack 16.6 ps
   ECO: nothing to repair

The swaps gained 43 ps on the worst path, less than the 115 ps that the top's
worst miss needs. Two stronger repairs were tried and dropped: the
resizer's own swap move also sized cells up (the stage stopped on
``BUFx2_ASAP7_75t_R`` becoming ``BUFx3_ASAP7_75t_L``, which moves pins), and
a repair that added and resized cells, followed by detailed routing of
their nets alone with every other net keeping its wires, counted 269,397
violations at 30 % of the router's first pass. Routing every net again, as
the slice's own routed-database check does, would take hours at the top.

Detailed routing and the first whole run of the remade top
-----------------------------------------------------------

The global routing of the margin flow (commit 453fab1, above) was routed in
detail with ``make top-route top-final`` (14 threads for the router, 8 for
the rest), starting at 20:25 UTC on 2026-12-21 (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Largest class
   * - 0
     - 21,561
     - 49 min 15 s
     - M2 eolKeepOut 7,005
   * - 1
     - 4,281
     - 1 h 6 min 42 s
     - M2 eolKeepOut 1,689
   * - 2
     - 3,470
     - 47 min 30 s
     - M2 eolKeepOut 1,389
   * - 3
     - 214
     - 28 min 26 s
     - M2 eolKeepOut 102
   * - 4
     - 13
     - 10 min 26 s
     - M2 eolKeepOut 6
   * - 5, 6 (guide tiles)
     - 1, 1
     - 1 min 40 s, 38 s
     - M1 metal spacing 1
   * - 7 (stubborn tiles)
     - 0
     - 6 min 11 s
     - none

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 43:05:56, elapsed time = 03:30:55, memory = 22196.88 (MB), peak = 27880.74 (MB)
   Total wire length = 696693 um.
   Total number of vias = 577842.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The finish step runs the post-route repair (``flow/top/eco.tcl``) on the
extracted wires. Its first form had not ended its search for the paths
around the macros after 24 minutes (one search through all 638 slice and
register-file outputs) and was stopped; the search now takes only the
outputs whose own slack is under the bound, one at a time, as
``macro_margin.tcl`` does (commit 0e94239). The stage then took 154 s:

::

   ECO: 12 of 638 macro outputs searched
   ECO: 10 macro clock pins and 5 register clock pins take 100.0 ps of setup uncertainty; 0 paths from a macro to an output port are not covered
   ECO: 56 slew and 0 capacitance violations, worst setup slack -71.5 ps with the macro target, worst hold slack -17.7 ps
   ECO: the slew, capacitance and hold misses above are not repaired here
   u_match.g_entry[1].u_wait_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1583.69 1655.22  -71.52 (VIOLATED)
   u_match.g_entry[21].u_wait_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1595.82 1647.05  -51.23 (VIOLATED)
   u_core_regs.hold_status[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1666.02 1712.01  -45.99 (VIOLATED)
   ECO: round 1, 15 failing paths, 118 cells swapped
   ECO: round 2, 2 failing paths, 13 cells swapped
   ECO: round 3, 1 failing paths, 9 cells swapped
   ECO: round 4, 1 failing paths, 6 cells swapped
   ECO: 146 threshold voltage swaps, worst setup slack now 0.8 ps with the macro target, worst hold slack -17.7 ps

The first whole run on that database found 323 nets open (``lvs``,
``parasitics``) and flat timing refused it (316 loaded nets without
parasitics). The database read in a scratch session (not committed)
showed every signal net of 5_route.odb wired and 300 nets of
6_1_fill.odb without wires: the stage had opened the global router's
incremental mode around the swaps, and its ``-end_incremental`` tore up
the detailed wires of every net on a swapped cell. A plain
``swapMaster`` in a scratch session kept the wires. The stage now swaps
without the global router and stops (FLW-0960) if a net of a swapped
cell has no wire (commit b0a2924); the same 146 swaps then left every net
wired. That first run was stopped; its other findings were the same as
the second run's below, except the crossings and the gate-level runs,
which the next two commits answer.

Two more commits came from that first run:

* ``signoff/hake_sf.toml`` listed no crossing, and ``crossings`` failed
  on 110 of them in ``func`` and ``bist``. The entries now name the two
  reset synchronizers, the nine levels into two-flop synchronizers, and the
  held status registers and the accept decision, which the APB side takes
  only behind the synchronized toggle or acknowledge (commit 4f6015c).
* ``gatesim`` failed 24 of 24 runs on the top's synthesized netlist:
  ``hake_slice_queue.sv:70: Assertion failed in
  hake_sf_tb.dut.u_u_slice_3.u_queue.no_push_when_full`` at 1 ns. Sign-off
  starts the netlist's flops from random states, and the slices (RTL at
  this level) see their reset only two registers after the top's reset
  synchronizer, so their assertions fired before any reset had acted. The
  top's own modules arm their checks with ``hake_check_arm``; the slice's
  three modules with assertions now do too (commit f7c7aa1). Only the
  checks read the new flop, so synthesis drops it, as it does at the top;
  the slice was not synthesized again to show this.

The second whole run (``signoff run signoff/hake_sf.toml -j 12
--record``, working tree of commit f7c7aa1 with the database of commit
b0a2924's flow):

::

   PASS  lock, design, placement, size, structure, grid, equiv, bench (17 of 17), coverage,
         parasitics, corners, crossings (9 of 9), gatesim (24 of 24), macros, power, mutants,
         exceptions, constrained, sdc, ir, rtl, levels, goals
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        46 of 54 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  clocks       14 of 21 items passed
   FAIL  routing      4 of 20 items passed
   FAIL  drc          2 of 9 items passed
   SIGNOFF FAIL hake_sf (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical
   real 47m6.203s

   ir     drop/VDD 2.4079 % (at most 2.5), 16.9 mV at u_slice_3; drop/VSS 1.8444 %, 12.9 mV at u_slice_1
   power  342 mW on the run test=workload, mode func, corner TT
   slack  setup func SS +0.8 ps, TT +176.2, FF +243.7; shift SS +3,917.8 ps
          hold  func SS +31.7 ps, TT +7.2, FF -17.7; shift SS -419.1, TT -306.8, FF -242.1
   coverage lines 100 % (729 of 729), branches 99.667 % (299 of 300)
   mutants 28 of 30 and 19 of 20 caught

The ``routing`` and ``drc`` misses came from the post-route repair
again. The routing check says so itself:

::

   fail rules/Min_Area/M2: 18248 in .../routing/violations.txt: _00000_ at 37.665 163.737 um, ...
   fail rules/Corner_Spacing/M3: 3778 in .../routing/violations.txt: ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

and ``drc`` found 36,265 ``V1.M2.EN.2`` (enclosure of V1 by M2), 3,105
``M3.S.6`` and 766 ``M2.S.6`` (corner-to-corner) markers among others on
219 of the die's 1,092 windows. The repair wrote its database from the
session in which it had extracted the wires. It now applies its swaps to
a fresh copy of the database that the fill step wrote before the hook ran
(commit 1c715ee); on the same routing it again swapped 146 cells and
wrote ``ECO: 146 swaps written to 6_1_fill.odb, a copy of the fill step's
database``. The finish step was run again into a copy of the build
folder (``make top-orfs-do-finish top-orfs-do-gds`` with ``TOP_WORK`` set,
12 min), since ``make top-final`` would have started again from synthesis
after the slice RTL commit above changed the files' dates; its results
replaced the build's ``6_*`` files.

On the database of the repeated finish step, ``signoff run
signoff/hake_sf.toml --only routing,lvs,parasitics,drc -j 10 --out
build/signoff/hake_sf_recheck`` (partial, so no sign-off):

::

   PASS  parasitics   3 of 3 items passed, 334 s
   FAIL  lvs          7 of 8 items passed, 714 s
           fail pending/*: nothing fails under the pending row hake_sf:lvs: remove the row
   PASS  routing      5 of 5 items passed, 744 s

So the routing misses and the three M2 shapes that the GDS lacked were
all the router's patches; the ``lvs`` row was removed from the pending
list. DRC of this recheck had not ended when this record was written.

The slice-assertion commit was taken back (commit 2388c09): the slice's
synthesis needs ``hake_check_arm.sv`` in its file list (CI's slice
synthesis stopped with ``ERROR: Design elaboration failed``), and with it
the slice maps to 12,159 cells where the committed RTL gives 11,945 with
the same cell mix as the routed slice (``make -f flow/slice.mk
slice-synth`` into scratch folders, 1 and 8 threads; the flop count,
1,564, is the same). The logic is the same, ABC's result is not, so the
routed slice would have to be built again. The gate-level runs therefore
fail at the landed commit as in the first whole run, and are listed.

The misses, read from the run's reports:

* ``slack``: setup is met in every mode and corner. Hold misses at FF in
  ``func`` and ``bist`` by 17.7 ps on five endpoints
  (``u_match.victim_tag[133]`` to ``u_east.mark_mid[5]``'s scan input,
  and four pins of ``u_slice_3`` at -8.1 to -2.5 ps; in flat timing the
  worst of those is the path from ``scan_in[25]``). In ``shift`` it misses by up to
  419.1 ps at SS on chain links from APB-clock registers to core
  registers, and ``prdata`` misses its output hold by up to 250.2 ps. In
  ``shift`` both clock roots carry ``scan_clk``, but the APB tree's
  registers sit at 142.1 ps and the core tree's at 693.8 ps (SS,
  ``runs/hake_sf_clock_6_final_slow.txt``): a link from an APB register
  to a core register, and the APB outputs against the budgets that count
  from the core registers' mean arrival, see the 552 ps between them. The
  chains are stitched by location across both domains with no lockup
  latch.
* ``electrical``: 55 pins over the 320 ps slew limit at SS (8 at TT, 5
  at FF), worst ``wire21787/A`` at 498.7 ps, the input of a wire repeater
  that the repair after global routing placed. The post-route repair
  counts these (56 in its own session) and does not repair them.
* ``clocks``: clock slew at TT 90.0 ps against 60 ps on 331 of 6,508 clock
  pins (worst ``u_match.g_entry[20].index[4]``), and the port registers'
  skew at TT and FF 60.6 and 62.0 ps against 58.8 ps
  (``u_east.snp_data[55]`` among 3 of 276).
* ``lvs``: the GDS lacked three M2 shapes of the database, at (9.114,
  93.537), (368.214, 162.423) and (9.114, 231.003) um: patches too (the
  recheck above passes).

Flat timing on the same database (``make flat-timing FLAT_JOBS=2``,
10 min 14 s, ``runs/hake_sf_flat_timing.txt``): setup holds in every mode
at both corners (worst +0.8 ps, ``u_west.response_data[8]`` to
``u_match.rsp_unexpected`` at SS in ``func``, the same path and slack as
the top alone). Hold misses where the top alone misses (-17.7 ps at FF in
``func`` and ``bist``, -419.1 ps at SS and -242.1 ps at FF in ``shift``),
and inside the slices, where the slice alone keeps 11.1 ps, the flat view
finds -8.3 ps at FF in ``func`` (the same as the top's check at the
slices' pins, -8.2 ps): the misses at the slices' scan inputs above.

The own checks on the second database (``make -f flow/checks.mk
check-all``): every check passes; the macro-slack check finds every side
of a macro or slice at 72.6 ps or more (``u_slice_1/cpl_holders[2]``; the
slice's 93.7 ps), where the lost build had -55.5 ps; channels 11.976 um;
SLVT 0 % of 45,009 cells at the top; 28 of 28 chains shift; the
four-state bench has no unknown control output after reset; the five
checks on spoilt inputs fail as they should.

Clock tree on the routed wires (``make top-clock-report
TOP_CLOCK_STAGES=6_final``): at SS the core flops' mean insertion is
693.8 ps and their skew 154.7 ps (between ``u_match``'s entries and
``u_east``'s slots, as in the lost build), 191.1 ps over the top's and
the slices' flops; the slices' clock pins are driven 262.5 to 312.4 ps
ahead of the mean; the APB tree's 145 registers sit at 142.1 ps with
5.0 ps of skew. The picture of the routed top is ``img/hake_sf_route.png``
(``make top-route-image``).

What the next build needs, from these reports (none of it tried yet):
the APB tree delayed to the core tree's insertion, or the chains kept
inside one clock tree with a lockup latch where they change (shift hold
and ``prdata``); a slew margin in the repairs so that the extracted slew
stays under 320 ps; a smaller clock fan-out at the leaves or stronger
leaf buffers for the 60 ps clock slew at TT; and a hold repair on the
extracted wires with the new nets routed again (the routed database check
of the slice does this, routing every net again, which takes hours at the
top).

Route ECO on the routed top
---------------------------

The misses of the first whole run are mended on the routed database by a
scripted stage, ``make top-eco`` (``flow/top/eco_shift.tcl``,
``flow/top/eco_route.tcl``), whose results form the flow variant ``eco``;
its ``6_final`` is the top's final layout from here on, and sign-off,
flat timing and the own checks read it. The stage starts from the base
variant's ``6_final.odb`` and ``6_final.spef`` (commit 1c715ee's repair).

In ``shift`` both clock muxes pass ``scan_clk``, so the APB tree's
145 registers and the core tree's 6,363 have to land together. The first
step reads the shift SDC at SS and FF and puts a chain of BUFx12 between
``u_apb_clock_mux`` and its tree, one stage at a time, until the APB
tree's mean arrival comes no closer to the core tree's. In ``func`` the
APB clock is asynchronous to the core clock (its crossings are timed by
``set_max_delay -ignore_clock_latency``), so the later insertion moves no
timed path there. It then repairs hold in ``shift`` with 15 ps of margin:

::

   [INFO FLW-0971] Mean arrivals: core tree 775.3 ps at SS and 383.0 ps at FF, APB tree 339.2 and 171.0 ps
   [INFO FLW-0972] 15 stages between u_apb_clock_mux and its tree: APB tree at 789.6 ps at SS and 384.1 ps at FF (estimated, against 775.3 and 383.0)
   worst slack min -73.7
   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 234 hold buffers.
   worst slack min 15.2

(The arrivals of this session include the port's input transition,
about 200 ps more than sign-off's figures, for both trees alike.)

The second step reads the flow's SDC (``func`` with the test inputs
free). Clock leaves whose worst register sees more than 55 ps of slew at
SS (TT runs about 8 % lower, and the limit is 60 ps at TT) are split:
the leaf buffer is copied with the same input, the registers are halved
along the longer side of their box, and each buffer goes to the middle of
its half. The flow's leaf buffers behind the match table's entry gates
stood up to 50 um from every one of their registers. The leaves of port
registers that arrive more than 40 ps after the port registers' mean at
FF are split the same way, to bring the east strip's port registers
earlier (sign-off had them 62.0 ps late against 58.8). Then
``repair_design`` with 15 % slew and capacitance margin mends the slew
misses, ``repair_timing -hold`` with 20 ps of margin the hold misses, the
new and changed cells are legalized with every other cell locked, and
every signal net is routed again:

::

   [INFO FLW-0974] 345 port registers, mean clock arrival 337.2 ps at FF; leaves to split: 65 for slew, 7 for late port registers
   [INFO FLW-0976] 72 clock leaves split
   [INFO RSZ-0034] Found 121 slew violations.
   [INFO RSZ-0038] Inserted 108 buffers in 109 nets.
   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 429 hold buffers.
   max displacement           68.0 u
   Total          6201290       1236369           19.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 804324 um
   worst slack max 37.3
   worst slack min 5.0

The last two lines are the flow SDC on the new global routes at SS and
FF together. One corner at a time at TT on the same routes, the
functional mode has setup +192.2 ps and hold +14.9 ps, and 21 register
clock pins over 60 ps (worst 62.6 ps, ``u_match.g_entry[19].key[2]``, on
two leaves of 14 registers that were not split, since their slew at SS
was under 55 ps on the first routing). On the first build the global
routes' estimate of clock slew was 4 % over the extracted figure (94.1
against 90.0 ps).

Three forms of the stage were tried and dropped on the way, each stopped
within minutes of its cause showing:

* Keeping the routed wires of the unchanged nets and letting the
  detailed router mend the rest: its first pass took 24 min 32 s to
  reach 30 % (the first build's router from scratch: 10 min 22 s), so
  the whole route would have taken far longer than routing afresh. A
  sign-off run of the slice and testbench runs shared the machine then,
  which accounts for part of it, not for a factor of 2.4. With
  the unchanged nets' guides dropped as well it was no faster.
* The global router's incremental mode, opened on the routed database:
  it reroutes only the nets that change after it starts, so 34 nets that
  the shift step had changed kept guides that missed the pins of their
  new hold buffers (EST-0026), and it sent some changed nets round half
  the die (a repeater net of 108 um got guides over 206 um by 144 um, and
  -1,160.9 ps of setup on the estimate). A full global route has neither.
* The first split kept the leaf buffer in place and gave the copy the
  registers farthest from it; on that form's global routes 21 pins were
  still over 60 ps, worst 173 ps (a register 85 um from its buffer), so both
  buffers now go to the middle of their halves.

Not run or not met
------------------

* The top's whole run fails: hold in every mode (``shift`` by up to
  419.1 ps), slew on 55 pins at SS, clock slew at TT and the port
  registers' skew, and, on the database of that run, routing, DRC and
  three M2 shapes missing from the GDS (routing and the GDS shapes pass on
  the database of commit 1c715ee's repair, DRC there is open). Each
  remaining miss stands in ``signoff/pending`` with its figure.
* The gate-level runs of the top fail at the landed commit (the slices'
  unarmed assertions); the fix waits for the next slice build.
* Mutant survivors of the top's run, not yet answered by a better test:
  ``rtl/hake_clock_gate.sv:12`` ``'enable | test_enable'`` stuck at 1 in a
  way's corrected-data clock gate, ``rtl/hake_core_regs.sv:237``
  ``status_toggle`` stuck at 0 in ``status_toggle == echo_seen``, and
  ``rtl/hake_core_regs.sv:245`` ``hold_load`` stuck at 1. The bars pass
  (28 of 30, 19 of 20).
* ``make signoff`` was not run as one command; its steps were run one by
  one.
* The StTNS of -166,877 ps printed in the repair log after global routing
  was not looked at.
* Routing congestion of the placement with the routability mode off was not
  mapped; the global router reported no overflow.
