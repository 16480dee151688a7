Top placement and clock tree
============================

The top was placed on the rebuilt slice views at -276.8 ps (commit 0aefde2),
with every miss inside the east strip. These runs moved it to +14.5 ps at SS
after placement (commit 70b1b80) and then built its clock tree. All slacks are
at SS in ``func`` with placement parasitics. Placement figures use ideal
clocks, and the clock tree figures use the propagated tree.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - What the report showed
   * - A (0aefde2)
     - east pins along the whole east edge, east strip 6.48 um
     - -276.8
     - -14,082
     - ``u_east.cpl_valid`` to ``read_pointer`` through the west region
   * - B
     - east pins in the middle 60 um of the edge, pins placed before the
       first placement, east strip 19.44 um
     - -1,313.6
     - -638,524
     - west logic pulled into the wide strip: 9,994 cells there against
       3,304, among them 360 match-table and 46 APB registers
   * - C
     - as B with the 6.48 um strip
     - -317.2
     - -36,099
     - the snoop half of ``u_east`` (276 snoop-queue and 160 mark registers)
       and its result counters placed in the west region
   * - D
     - registers held during placement, 6.48 um strip
     - failed
     -
     - ``[CRITICAL RSZ-2008] buffering pin input339/Y: wire step options
       empty``, with registers stacked on one point
   * - E
     - registers held, west region 47.52 um, east strip 12.96 um
     - failed
     -
     - ``[ERROR GPL-0305] RePlAce diverged during gradient descent``
   * - F
     - as E, moved registers spread over their own sites
     - -140.5
     - -28,411
     - 395 of the 400 worst endpoints start at ``u_east.mark_mid``
   * - G (70b1b80)
     - as F, ``mark_mid`` taken only with a victim, adders mapped to gates
     - +14.5
     - 0
     - two slice pins under the 60 ps macro target (below)

Run A stitched its scan chains and placed its first cells against no pins at
all, and the pin placer then put the result and snoop pins at the north end
of the east edge. In B and C every pin stands before the first placement,
and the east pins take the middle of the edge, where the horizontal channel
meets the strip. That alone did not keep ``u_east`` together. A wide strip
took in logic that belonged west:

::

   part        cells repeaters    area um2  utilization
   west        27369      4786      5589.8        46.2%
   channels     3183      2692       765.0        11.1%
   east         9994      3359      1548.6        28.8%
   worst slack -1313.6 ps

and a narrow one left the control of the result queue in the west region,
so the worst path crossed the die three times (C, coordinates in um):

::

   u_east.cpl_valid[3]   x  39.0  y 139.1
   _34916_ (AND3x1)      x 356.0  y 140.7
   _34919_ (AO21x1)      x  35.4  y 204.1
   _53810_ (AND3x1)      x 361.9  y  86.4   -> u_east.res_data[27]  -317.2 ps

Fences fail with the slices' placement blockages (GPL-0304, see the plan),
and an inclusive region takes its area from every other cell
(``[ERROR GPL-0301] Utilization inf % exceeds 100%``). So from D on, the
registers are held during the timing-driven placement
(``flow/top/flop_guide.tcl``): those of ``u_east`` in a block at the middle
of the east strip, the others in the west region, and global placement
places only the logic between them. Held registers stacked on one point
broke the timing repair inside placement (D), and with the 38.88 um west
region, whose free area at the target density was nearly used up, the
placer diverged (E). Spreading the moved registers over their own sites and
a 47.52 um west region gave F.

In F almost every failing path started at ``u_east.mark_mid``. Synthesis had
merged that register with the match table's register of the same completion
field, since both took the same input every cycle, and the merged register
sat in the east strip while its loads, behind buffers of fanout 60, sat in
the west:

::

   u_east.mark_mid[15]$_DFF_P_/QN    105.8  105.8
   place14310/Y  (BUFx6f)            145.2  251.0
   place14309/Y  (BUFx6f)             97.9  348.9
   place14308/Y  (BUFx6f)            120.1  469.0
   place14307/Y  (BUFx5, fanout 60)  106.9  575.9
   ...
   u_core_regs.error_index[1]/D            1244.0   slack -140.5

The east strip now takes the field only with a victim, the one cycle in which
it is read, so the two registers differ. The bench, coverage and the top's
mutant draw were unchanged (28 of 30, 19 of 20). Synthesis also maps adders
to gates since G, for the clock tree's sake (below). G placed with every
path met:

::

   part        cells repeaters    area um2  utilization
   west        28551      3203      5147.1        39.8%
   channels     1553      1538       134.3         1.9%
   east         5782      1365       891.9        24.7%
   worst slack 14.5 ps
   total negative slack 0.0 ps

Two slice outputs miss the specification's 60 ps around a macro. Both are
``init_done`` of the east column, which crosses the die to the BIST
controller:

::

   14.5  u_slice_3/init_done -> u_bist.phase[2]  10 stages
   22.0  u_slice_1/init_done -> u_bist.phase[2]   9 stages

Clock tree
----------

The first tree on G's placement put the slices and the 109 clock gates on
the tree builder's macro tree and balanced it against the register tree
with 24 delay buffers. The registers' mean arrival came out at 966 ps, and
after the tree the worst setup slack was -1,236 ps. Hold repair then stopped
with ``[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_63441_/SN' is not
connected to net '_06986_'``, where SN is the second output of a half adder.
Synthesis has mapped adders to gates since.

From then on the slices and the register files leave the clock net while the
tree is built (``flow/top/pre_cts.tcl``), and ``flow/top/post_cts.tcl``
hangs them back:

* The register files take copies of their nearest leaf buffers, 3.8 to 7.9
  um away.
* The tree builder had buffered the 46 um between the ``clk`` port and the
  clock mux as a tree of three levels, which put the mux output at 338 ps.
  Those four buffers are removed, and the mux output comes at 148.5 ps.
* Each slice takes a chain of its own from the mux output. The tree's own
  buffers stand at its H-tree points near the middle of the die, and taps on
  them reached the slices at 460 to 550 ps.
* The rest of the tree then moves back by whole stages until the slices'
  registers (pin arrival plus the view's 313.7 ps) and the top's own
  registers share their mean.

Arrivals are read in ``func``. The flow SDC leaves the mux select free, and
the select's input delay then reaches every clock pin as a data arrival (a
mean of 1,535 ps against 601 ps of clock). The run that followed:

::

   [INFO FLW-0937] Registers' mean clock arrival 493.1 ps, slice insertion delay 313.7 ps,
                   slice pin target 179.4 ps, clock root u_core_clock_mux at 148.5 ps
   [INFO FLW-0945] Slices' registers at 677.7 ps against the top's 493.1 ps:
                   6 stages between the mux and the rest of the tree

The own clock report (``make top-clock-report``, ``runs/hake_sf_clock_4_cts_slow.txt``)
measured the built tree at SS in ``func``:

::

   registers, free clock          1603    634.5    659.1    679.8       37.3
   registers, gated clock         4756    641.0    664.6    700.9       96.9
   register file clock pins          6    684.1    691.6    697.6       58.4
   slice clk pins                    4    296.5    355.0    413.5       27.3
   insertion delay (mean over the flops)     663.2
   skew over the flops                        66.4
     slice            pin early  pin late     ahead flops min   flops max   from mean
     u_slice_0            254.2     297.8     365.4     490.9       611.5 -172.3..-51.7
     u_slice_1            357.7     413.5     249.8     594.3       727.1 -68.9..+63.9

The delay stages balance the mean of all four slices, so the west column's
registers land about 110 ps ahead of the east column's. Each chain should
take its own stages; that is open.

Before repair the worst ``func`` slack at SS was -119.6 ps, again on the
``init_done`` paths of the east column. After repair at SS and FF the flow's
own report read -220.5 ps setup and +19.3 ps hold, with 5,883 hold buffers.
The flow SDC times ``scan_en`` against ``clk`` so that repair buffers it,
and those paths to the SE pins of 6,193 endpoints led the repair, while the
``func`` paths into the BIST controller stayed at -119.6 ps. This is open.

Global routing
--------------

At the platform's 25 % layer adjustment, global routing on M2 to M7 left
seven overflows after 30 extra iterations, all around the east strip's
block and the east slices' completion pins (x 320 to 380 um, y 80 to 200 um),
at an overall usage of 22.5 %:

::

   M4              679732        209338           30.80%             1 /  0 /  3
   M6             1114091        179289           16.09%             1 /  0 /  4
   Total          5764444       1299174           22.54%             2 /  0 /  7
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

At 10 % (``flow/top/pre_grt.tcl``) it routed with no overflow and 729,503 um
of wire, with timing repair after global routing left out
(``SKIP_INCREMENTAL_REPAIR``). Timing on the global routes, ``func``, SS
setup and FF hold in one session:

::

   worst slack max -132.8      (u_bist.phase[0], init_done of the east column)
   worst slack min -20.0
   tns max -939.7
   max slew: 30 pins over 320 ps, the worst on the clock muxes' select and
   test-clock pins (up to 1,106 ps; held constant in func) and on a clone of
   the core clock mux that setup repair made after the tree

Detailed routing then started from this database on eight threads. Its
first pass took 51 minutes and up to 22 GB, and ended with 51,690
violations; the parts around 30 %, 60 % and 80 % of the die took most of the
time:

::

   Completing 20% with 10374 violations.   elapsed time = 00:05:37
   Completing 30% with 13092 violations.   elapsed time = 00:14:00
   Completing 60% with 25369 violations.   elapsed time = 00:28:21
   Completing 80% with 36534 violations.   elapsed time = 00:46:04
   Completing 100% with 46102 violations.  elapsed time = 00:50:59
   [INFO DRT-0199]   Number of violations = 51690.

The second pass stood at 43,039 after 40 % of the die, 26 minutes in. At
that rate the run could not reach a clean route in this session, so the
next build (below) went ahead with the fixes the reports called for, and
this detailed route was left unfinished.

Next build: relay, test-input multicycle, slices balanced one by one
--------------------------------------------------------------------

The reports above called for three changes, built from synthesis in one run:

* RTL: the east strip registers ``init_done`` of all four slices next to the
  east column's pins and passes it to the BIST controller and the core
  registers a cycle later. BIST takes one cycle more (2,827), and the bench,
  coverage (100 % lines, 99.7 % branches) and the top's mutant draw (28 of
  30, 19 of 20) pass.
* Flow SDC: the test inputs take two core periods for setup. They are
  constant in ``func`` and ``bist`` and have half of the 10 ns scan period in
  ``shift``, so the sign-off modes lose nothing, and repair no longer chases
  their paths to every SE pin. Repair after global routing is back on.
* Clock tree: the delay stages behind the mux meet the latest slice, and each
  earlier slice takes stages of its own beside its pin.

::

   [INFO FLW-0945] Latest slice's registers at 737.0 ps against the top's 489.7 ps:
                   8 stages between the mux and the rest of the tree
   [INFO FLW-0946] u_slice_0 lands at 618.2 ps, 4 more stages beside its pin
   [INFO FLW-0946] u_slice_1 lands at 737.0 ps, 0 more stages beside its pin

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ``func``, SS (ps)
     - Hold, ``func``, FF (ps)
     - Notes
   * - placement (ideal clocks)
     - -218.1 (one endpoint)
     - not timed
     - ``res_valid``: synthesis merged it with ``res_sent``, and the inverter
       after the scan flop's QN stands between the port and the arbiter
   * - clock tree, after repair
     - -73.0 (one endpoint, ``res_valid``)
     - +32.2
     - next worst +13.7; 5,828 hold buffers
   * - global route, after repair
     - +8.5
     - +8.5
     - TNS 0, no overflow, 727,699 um of wire; 17 pins at most 9.5 ps over
       the 320 ps slew limit

The own clock report of this build's tree (``runs/hake_sf_clock_4_cts_slow.txt``)
puts all four slices within 7 ps of each other:

::

   registers, free clock          1607    645.3    702.4    735.9       40.1
   registers, gated clock         4756    637.2    709.8    747.8       97.8
   insertion delay (mean over the flops)     707.9
   skew over the flops                       110.7
     u_slice_0            362.0     418.6     289.4     598.7       732.3 -109.2..+24.3
     u_slice_1            358.5     414.5     293.5     595.2       728.2 -112.7..+20.2

Timing on the global routes closes in ``func`` at SS and FF with the
estimate of the global routes. Detailed routing of this build was started
and is the next stage to read.

