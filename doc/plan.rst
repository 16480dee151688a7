Hake-SF plan
============

Hake-SF keeps an inclusive record of every line that up to 16 CXL device
caches hold for one memory home agent. The record is split over four slices,
chosen by a hash of the line address, and each slice holds ``WAYS`` ways of 256
sets in single-port SRAMs. The top level queues host and device requests,
keeps in-flight requests from colliding, steers each request to its slice and
merges the results and snoops onto the east edge. This document is the
specification behind the port-level description in `Hake-SF interface`.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
   * - Top
     - ``hake_sf``
     - once
   * - Slice partition
     - ``hake_slice``
     - four times, ``u_slice_0`` to ``u_slice_3``

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Drives
   * - ``clk``
     - 1.176 ns
     - ``func``, ``bist``
     - the core and every slice
   * - ``pclk``
     - 10 ns
     - ``func``, ``bist``
     - the APB registers
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - everything, through the clock muxes

The three clocks are asynchronous to each other. In ``shift`` the top's clock
muxes (``hake_clock_mux``) put ``scan_clk`` on both the core and the APB clock
roots, so a slice only ever sees its own ``clk`` pin.

Addresses and entries
---------------------

A line address has 46 bits. The tag is bits 45 to 10. The index is bits 9 to
0 XORed with the tag folded to 10 bits (tag bits 9:0, 19:10, 29:20 and 35:30
XORed together), so strided addresses spread over every slice and set. Index
bits 9 and 8 choose the slice and bits 7 to 0 the set. The line address is
rebuilt from tag and index by the same XOR.

.. list-table:: Entry, one 64-bit SRAM word
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - tag
   * - 51:36
     - presence vector
   * - 53:52
     - state (0 invalid, 1 shared, 2 exclusive, 3 unused)
   * - 60:54
     - SEC-DED check bits over bits 53:0
   * - 63:61
     - 0

The code is an extended Hamming code: six Hamming check bits over the 54 data
bits and one overall parity bit. The all-zero word is a valid codeword, so the
initialization sweep writes zeros.

Pipeline
--------

One request is issued per cycle. A request valid on the west edge in cycle 0
gives its result on the east edge in cycle 10 when nothing else is in its way.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
     - Work
   * - 0
     - W
     - top
     - request captured in the west input register
   * - 1
     - Q
     - top
     - request queue head register (an empty queue writes it directly)
   * - 2
     - M
     - top
     - hash, match-table compare of both heads, blocked flags registered
   * - 3
     - I
     - top
     - arbitration, match entry allocated, issue register loaded
   * - 4
     - S
     - slice
     - lookup captured at the slice's west edge, head of the slice queue
   * - 5
     - R
     - slice
     - set address on every way through its collar, read
   * - 6
     - E
     - slice
     - SEC-DED correction of every way, registered
   * - 7
     - C
     - slice
     - tag compare, free-way and victim choice, update and result, registered
   * - 8
     - O
     - slice
     - update encoded and written to one way, completion register loaded
   * - 9
     - X
     - top
     - completion taken into the result queue
   * - 10
     -
     - top
     - ``res_valid`` on the east edge

Request queues
~~~~~~~~~~~~~~

Each request queue stores up to 64 requests in a ``fakeregfile_64x64`` and
keeps its oldest requests in two registers ahead of the macro: the M register
(being compared) and the I register (being arbitrated). Requests move W, Q, M,
I in consecutive cycles when the queue is empty, and the macro is bypassed
then. One credit is returned for each request that issues.

Conflict rule (R1)
~~~~~~~~~~~~~~~~~~

Every issued request holds a match entry from issue until its completion
reaches the match table, and that entry blocks every later request to the same
slice and set. The check is made in two parts so that it stays off the
arbitration path:

* every cycle, the requests in the M and I registers of both queues are
  compared with the table as it stands, and the blocked flags are registered;
* at I, the request is also compared with the issue register, which holds the
  request issued in the cycle before and is not yet in the registered flags.

A request issues only if both parts find no conflict. Together they cover
every entry allocated up to the end of the previous cycle, and only one request
issues per cycle. So a slice never has two lookups to one set in flight, and
no forwarding is needed inside the slice.

An entry whose completion names holders that must answer (a victim, or a
result with ``rsp_due``) stays in the table, now blocking exact line addresses
only: the victim line, the requested line, or both. It is freed when every
named holder has answered. The table keeps, for each entry, its state (free,
lookup, waiting), the 10-bit index, a 12-bit key of the requested tag
(bits 11:0), a 12-bit key of the victim tag and two 16-bit holder masks. A
false match on the short key only holds a request back.

Issue rule
~~~~~~~~~~

The arbiter issues the request at the I register of one queue, taking turns
when both can go, if:

* neither part of the conflict check blocks it;
* its slice has a credit (four per slice, returned by ``lk_credit``);
* a result-queue slot can be reserved (16 slots, released when a result leaves
  the east edge);
* a match entry is free;
* for ``RD_SHARED``, ``RD_OWN`` and ``LOOKUP_INV``, which can leave a waiting
  entry, fewer than 24 entries are waiting or on their way to it (R6).

The issue register drives the slice bus with the opcode, cache ID, request
tag, source, set, tag and match index. A slice never stalls after S, and no
completion is ever dropped.

Slice
~~~~~

The slice queue holds four lookups. The read/write slot control starts the
head's read in cycle ``r`` only if no read started in ``r-1`` or ``r-3``, so
the write of a lookup read in ``r`` always takes cycle ``r+3`` alone (R3). An
idle slice reads in the cycle after S. ``lk_credit`` is a one-cycle pulse
registered at the east edge in the cycle after the read starts.

Each way unit holds a ``fakeram_256x64`` behind its wrapper and BIST collar,
the SEC-DED decoder of its read data, the tag compare and the BIST compare. At
C the slice picks the hit way, or the lowest free way, or a victim (fewest
holders, rotating pointer), forms the new entry and the completion. At O the
new entry is encoded and written to its way, and the completion register at
the east edge is loaded. A lookup that changes nothing still takes its write
slot, with the write enable low.

.. list-table:: Completion (slice east edge, one cycle per lookup)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``cpl_valid``
     - completion this cycle
   * - ``cpl_mid``, ``cpl_rtag``, ``cpl_src``, ``cpl_cache_id``
     - carried from the lookup
   * - ``cpl_hit``, ``cpl_holders``, ``cpl_inv``, ``cpl_rsp_due``, ``cpl_ecc_err``
     - result fields as in `Hake-SF interface, Lookup results`
   * - ``cpl_ecc_fix``
     - a single-bit error was corrected in the set
   * - ``cpl_victim``, ``cpl_victim_tag``, ``cpl_victim_holders``, ``cpl_victim_excl``
     - an eviction, with the victim's tag, presence vector and state
   * - ``cpl_next``, ``cpl_next_victim``
     - a completion (with a victim) follows in the next cycle

After reset, and when ``bist_en`` falls, the slice sweeps its 256 sets, writing
zeros to every way, one set per cycle. ``init_done`` is low during the sweep.

East strip and snoops
~~~~~~~~~~~~~~~~~~~~~

The east strip takes up to four completions per cycle into a 16-entry result
queue (slice 0 first). Each slice announces its completion one cycle ahead on
``cpl_next``, and the east strip registers the four notices, so its slot
counts start from local flip-flops and only the result words arrive late
from across the die. The first top placement had put the count of the four
``cpl_valid`` wires, 15 to 17 stages after a wire across the die, at
-400.7 ps. The strip sends one result per cycle while it holds a
``res_credit``. The match table takes the same four completions and one snoop
response per cycle, each on its own entry (R4).

A completion with a victim writes the victim's tag and match index into a
24-entry victim buffer ahead of the payload macro, since the macro has one
write port and up to four victims can arrive in a cycle. At most 24 entries
wait, so the buffer cannot overflow. The buffer writes one line address per
cycle into the ``fakeregfile_32x46`` payload at the match index. Only then is
the victim's snoop built: the payload is read and the snoop word (line,
holders, match index, exclusive bit) is sent to a four-entry snoop queue in
the east strip. When the east strip takes a completion with a victim it
records how many results are queued ahead, and the snoop leaves only when all
of those have left (R5) and a ``snp_credit`` is held.

BIST
~~~~

The BIST controller at the top runs March C- (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, down r0), 10 operations per word, with one operation
per cycle on all 51 macros at once (48 way macros and three register files). The address counter covers 256 words. A
queue macro takes part only for addresses below 64 and the payload below 32,
so each of their words sees every March element once and in order. The
operation, address and pattern are broadcast through a register at each
slice's west edge. Each slice compares every way's read data with the expected
pattern and keeps a sticky fail bit per way, and the top does the same for its
three macros.

Collar selects (``bist_en`` and its top copy) change only while no write
enable is active on either side of any collar, with two idle cycles before and
after the change. Each slice registers ``bist_en`` before it reaches the
collars, so the select path is an ordinary one-cycle path in every mode.

Reset and crossings
~~~~~~~~~~~~~~~~~~~

Every flip-flop has a synchronous reset or none. ``rst_n`` passes a two-flop
reset synchronizer in the core domain and ``presetn`` one in the APB domain.
The synchronized core reset reaches the top's own logic and each slice through
one more register each, so every part of the core is reset at the same edges.
Requests from APB to the core are levels held in the APB domain until the core
acknowledges them through a synchronizer. The acknowledge has no reset and the
core answers while it is in reset too, refusing every request then and any
request not yet seen low since its reset ended. Status crosses back as held
copies qualified by a synchronized toggle.

Scan
~~~~

Every flip-flop is a scan flip-flop. The slice has four chains and the top
twelve of its own, each stitched by location inside its level. Clock gates take
``scan_en`` on their test enable.

Slice port budgets
------------------

The slice is timed alone against these budgets, and the top times its side of
each boundary against the remainder. Delays count from the mean clock arrival
at the registers of the level, so the top tree drives the slice's ``clk`` pin
early by the slice's own insertion delay. Every slice input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. The minimum delay is 0 on
every port in every mode, so hold at the boundary is left to the receiving
register.

.. list-table::
   :header-rows: 1

   * - Port group
     - Delay (func, bist)
     - Reason
   * - ``lk_*``, ``bist_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - input, 700 ps
     - These come from the top's issue, BIST and reset registers in the west
       region, and reach the east slices only after the horizontal and
       vertical channels. The slice captures them in registers next to its
       west pins, so it needs little more than a buffer and a mux from the
       pin.
   * - ``cpl_*``, ``lk_credit``, ``init_done``, ``bist_fail``, ``scan_out``
     - output, 820 ps
     - These leave the completion and status registers at the east edge. The
       top carries the completion to the east strip and back west to the
       match table over the slices on M6 and M7, which are the longest wires
       of the block.

In ``shift`` the slice's ``clk`` pin carries ``scan_clk`` (10 ns), and every
port has half the period (5 ns) each way.

Top floorplan and track budget
------------------------------

The top is one row of three parts. From west to east they are the west
region, the 2 x 2 array of slices with its two channels, and the east strip.
The flow derives every position from the slice abstract, so a new slice
outline moves the die with it. With the 151.956 x 130.14 um slice of twelve
ways the numbers are these:

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - y (um)
     - Holds
   * - West region
     - 2.16 to 49.68
     - 2.16 to 274.59
     - input registers, both request queues, match table, snoop builder and
       its payload, arbiter, BIST, APB and core registers
   * - ``u_slice_0`` (north-west)
     - 49.68 to 201.636
     - 144.288 to 274.428
     -
   * - ``u_slice_1`` (north-east)
     - 213.408 to 365.364
     - 144.288 to 274.428
     -
   * - ``u_slice_2`` (south-west, mirrored ``MX``)
     - 49.68 to 201.636
     - 2.16 to 132.3
     -
   * - ``u_slice_3`` (south-east, mirrored ``MX``)
     - 213.408 to 365.364
     - 2.16 to 132.3
     -
   * - Vertical channel
     - 201.636 to 213.408 (11.772 wide)
     - full height
     - repeaters
   * - Horizontal channel
     - 49.68 to 365.364
     - 132.3 to 144.288 (11.988 high)
     - repeaters
   * - East strip
     - 365.364 to 378.594
     - 2.16 to 274.59
     - result queue, snoop queue and east port registers (``u_east``), in a
       block 100 um high at its middle

The die is 380.754 x 276.75 um and the core sits 2.16 um inside it. Each
slice starts on a multiple of 0.432 um in x, where the sites and the M3 to
M5 tracks meet, and of 0.048 um in y, so that its M4 edge pins sit on the
top's M4 tracks. The second column and row then start on the last such point
that keeps the channel within the specification's 12 um. The core is rounded
up to whole sites and rows, and the east strip takes the spare width. The
plan's first estimate of 315 x 280 um assumed a 125 um square slice of eight
ways.

Slice orientation
~~~~~~~~~~~~~~~~~

The north row stands in R0 and the south row is mirrored (MX). The lookup
pins sit on each slice's west edge and the completion pins on its east edge,
both about 62 um above the slice's lower edge, 3 um below its middle. In
that orientation the west column takes the issue bus straight from the west
region, the east column takes it from the vertical channel, and the east
column's completions enter the east strip directly. We considered mirroring
the east column (MY). That would turn its lookup pins toward the east strip,
which lengthens the issue bus by a slice width (about 150 um), and would
send the east column's completions into the vertical channel, so we don't.
The macro script scores each orientation by the distance from the lookup
pins to where the issue bus leaves the west region plus the distance from
the completion pins to the east strip, and keeps R0 unless another
orientation saves more than 10 um. Mirroring the south row brings both pin
groups 6 um nearer the horizontal channel, 12 um in all, so MX wins there.

West region and east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two request queues and the payload register file stand in one column
10.8 um inside the west core edge, pins facing west, so that the input
registers, the collars and the queue heads fit between the pins and the
macros. The first queue by name sits just above the horizontal channel's
line, the payload above it and the second queue just below it. That keeps
the queue heads and the arbiter near the point where the issue bus turns
into the channel.

Before global placement hard placement blockages cover the slices and soft
ones the two channels, and every pin is placed, so that the first placement
(which also orders the scan chains) already pulls the top's logic toward its
ports. The result and snoop pins take the middle 60 um of the east edge,
where the horizontal channel meets the east strip. Global placement then
keeps the top's own logic in the west region and the east strip, and the
repeaters that repair adds afterwards go into the channels. Legalization and
repair may still move a register into a channel's mouth next to a slice's
pins, which is allowed, since only repeaters are kept off the slices.

Nothing in the netlist ties ``u_east`` to the east strip, and with a wide
strip the placer pulled match-table and APB logic into it, while with the
6.5 um strip it left the snoop half of ``u_east`` and its result counters in
the west region. Fences don't work with the blockages: the placer counts
every placement blockage against each fence and diverges (GPL-0304). So
the registers are held instead. Before the timing-driven placement every
register of ``u_east`` is moved into a block 100 um high at the middle of
the east strip, every other register that lies east of the west region is
moved onto its edge, and all registers are held in place. Global placement
then places only the logic between them, and the registers are released for
repair and legalization. The moved registers are spread over their own
sites, because timing repair during placement fails on registers stacked on
one point (RSZ-2008). With the held registers the west region is 47.52 um
wide, so that the placer has about 60 % free area there, and the east strip
13.23 um. The record of these placements is in the runs folder (the top
placement record).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West, whole height
     - ``clk``, ``rst_n``, ``hreq_*``, ``dreq_*``, ``srsp_*``
     - M4
   * - East, middle 60 um
     - ``res_*``, ``snp_*``
     - M4
   * - North, over the west region
     - ``pclk``, ``presetn`` and the APB signals
     - M5
   * - South, over the west region
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - M5
   * - South, whole width
     - ``scan_in``, ``scan_out``
     - M5

The scan data pins may take the whole south edge because a slice's chain
passes straight from the top's pins to its own, and the placer then puts
them near that slice.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails of the top's rows
     - 0.018
     - 0.54
   * - M5
     - straps over the top's own rows
     - 0.12
     - 5.4
   * - M5
     - straps over each register file, a pair on its centre line
     - 0.12
     - 2.7
   * - M6
     - straps over the whole die, and one pair on each slice row's centre line
     - 0.288
     - 10.8
   * - M6
     - straps over each register file
     - 0.288
     - 2.7
   * - M7
     - straps outside the slices
     - 0.544
     - 10.8
   * - M7
     - straps over each slice, in the slice's own frame, over every second
       M5 supply strap of its rail
     - 0.544
     - 10.8
   * - M8, M9
     - power only
     - 1.6
     - 5.4

The M6 straps land on the slices' M5 supply straps through a macro grid, and
the M5 straps over the register files meet their M4 rails. The vias from M6
upward get an explicit cut pitch (0.078 um up to M8, 0.114 um from M8 to
M9), because the default arrays stand closer than the deck allows. The cut
spacings in the grid's DEF are 34 nm on V5, 46 nm on V6 and V7 and 74 nm on
V8, against 33, 45, 45 and 57 nm in the deck.

Sign-off's drop analysis feeds a hardened block or an SRAM at the middle of
each of its supply pin shapes. A slice's 112.7 mA then has to run along its
0.12 um M5 pin straps (3.86 ohm/um) from their middle to the nearest M6 strap,
which took 40 of the 48.8 mV on ``u_slice_2`` with the M6 straps at 10.8 um
alone (6.97 % on VDD against the 2.5 % limit, on a copy of the globally
routed database of the RTL-freeze commit with stand-in signal wires). The M6
pair on each slice row's centre line meets the pin straps at their middle,
the M7 straps over each slice stand on its pin straps, and the denser M5 and
M6 over the register files do the same for their M4 rails. The same copy
then read 2.41 % on VDD and 1.84 % on VSS. Of the drop that is left, 5 to 9
mV lies between the bumps and M6 and M7, so wider M8 and M9 would gain
little, and at a 5.4 um pitch they cannot widen past 2 um anyway.

Power comes from a bump array above the die. Each rail has a bump every 50
um in both directions, and the VSS array is offset by 25 um in x and y from
the VDD array, so the two form a checkerboard with 19.4 um between 16 um
pads. Only bumps whose whole pad lies on the die count. Every M9 strap of a
bump's own rail whose centre line runs under its pad gets eight feed points,
2 um apart along the pad. The M8 and M9 pitch of 5.4 um puts straps of both
rails under every pad wherever the array falls. At 21.6 um, 11 of 71 pads
covered no strap of their rail. ``scripts/bump_sources.py`` reads the die
and the M9 straps from the routed database and writes the feed points as
sign-off's power sources (``make top-power-sources``).

Track budget
~~~~~~~~~~~~

The technology LEF gives M6 and M7 a pitch of 0.064 um. The 11.988 um
horizontal channel therefore has 187 M6 tracks along it and the 11.772 um
vertical channel 183 M7 tracks. A strap blocks its own width plus a spacing
and half a wire on each side. The one pair of M6 straps in the horizontal
channel takes 12 tracks and the one pair of M7 straps in the vertical
channel 20. Over a slice, 2,033 M6 tracks cross its height and 2,374 M7
tracks its width, and the straps take about 7 % and 12 % of them.

The demand comes from the port lists and the top's RTL. Each slice takes 83
shared nets on its west edge (lookup, BIST broadcast and ``scan_en``) and 6
of its own (valid, reset and four scan inputs). Of its 114 east-edge
outputs, 42 go to the east strip (valid, victim flag and the 40-bit result),
93 go back west (the 79-bit match-table copy, the credit, ``init_done`` and
twelve BIST fail bits) and 4 are scan outputs. 25 bits go both ways.

.. list-table::
   :header-rows: 1

   * - Run
     - Layer
     - Free tracks
     - Signals
   * - Horizontal channel, west half: issue to both east slices
     - M6
     - 175
     - 95
   * - Vertical channel, north half: issue to ``u_slice_1``
     - M7
     - 163
     - 89
   * - Vertical channel, south half: issue to ``u_slice_3``
     - M7
     - 163
     - 89
   * - Over ``u_slice_0``: its own and ``u_slice_1``'s copies going west
     - M6
     - about 1,890
     - 186
   * - Over ``u_slice_1``: ``u_slice_0``'s results going east, its own copies going west
     - M6
     - about 1,890
     - 135
   * - Snoop word from the payload to the east strip, over either row
     - M6
     - about 1,890
     - 70

The channels carry only the issue bus, and the completions travel over the
slices, where they need about a tenth of the M6 tracks. The west slices'
completion pins face the vertical channel, so their nets climb to M6 at the
channel's edge and cross it rather than run along it. The horizontal
channel's east half stays free for the clock and for repair. These counts
rest on a stand-in slice abstract with the slice's outline and pins, and the
top's global route must confirm them once the slice's own abstract exists.

Top clock tree and routing
--------------------------

The top's tree starts at the core clock mux next to the ``clk`` port. The
tree builder builds it for the top's registers and clock gates alone. The
slices and the register files are taken off the clock net first, because
the builder would balance them on a tree of their own with chains of delay
buffers (a mean arrival of 966 ps at the registers). Afterwards each
register file hangs on a copy of its nearest leaf buffer. Each slice gets a
chain of its own from the mux output: a BUFx12 beside the mux, two along the
horizontal channel for the east column, and one beside the slice's ``clk``
pin. The slice's view carries 313.7 ps of insertion at SS, so the rest of
the tree then moves back by whole stages behind the mux until its registers
meet the latest slice's, and each earlier slice takes stages of its own
beside its pin. The buffers that the
builder put between the port and the mux are removed, since the port's
driver reaches the mux directly. All arrivals are read in ``func``, where
the mux's select is constant.

The east strip also relays the slices' ``init_done`` to the BIST controller
and the core registers. The east column's pins are 330 um from them, which
with the logic behind them took more than a cycle (-132.8 ps after the
tree), so the relay registers stand next to those pins and the signals cross
the die in a cycle of their own.

Global routing runs on M2 to M7 with the lower layers held back: 50 % of M2
and 35 % of M3 stay free for pin access, 15 % of M4 and M5 and 10 % of M6
and M7. With 10 % on every layer, global routing had no overflow but the
detailed router left 20,365 violations after two passes, nearly all on M2
to M4 in the west region and the east strip (see the top's routing record
in ``runs/``). M8 and M9 carry only power.

The top's cells are placed with two sites of padding on each side in global
placement and one in detailed placement, to keep room for routing where the
logic gathers next to the slices' pins. The clock tree's own buffers and the
repeaters of the later repair are legalized without padding, so that they
can take those gaps, and the repair after global routing may move a
repeater up to 100 um, because repair puts some on long wires over the
slices, where no row lies within the legalizer's default reach.

Slice clock tree, routing and views
-----------------------------------

``make slice-final`` takes the placed slice through the clock tree, global
and detailed routing on M2 to M5, fill, a check of the routed database, the
final report and the GDS. ``make slice-views`` then writes the abstract and
the timing views that the top reads, and ``make slice-clock-report`` and
``make slice-route-report`` write the figures below under ``runs/``.

Clock tree
~~~~~~~~~~

Each slice builds its own BUFx12 tree from its ``clk`` pin. Clock wires are
estimated with the M4 and M5 resistance on which they are routed, since the
platform's default estimate is more than twice as high. Most of the 1,544
flops sit behind one of the 20 clock gates, and 61 are on the free clock.

The twelve way macros are taken off the clock net while the tree is built,
because the tree builder would give them a tree of their own. Afterwards each
macro is hung on the register tree through two buffers: a copy of a free
tree buffer (one with no clock gate above it), which shares that buffer's
input, and a second buffer in the pin channel next to the macro's ``clk``
pin. The tree buffer is chosen so that its arrival plus the wire to the
macro lands nearest the flops' mean arrival. The macros are then clocked
with the registers that face them, and their 25 fF pins load no register's
leaf. For example, way 0 in the north-west corner takes a copy of a trunk
buffer 134 um away, whose output arrives at 242 ps at SS, and the wire and
the two new buffers add an estimated 112 ps, against a mean of 358 ps at the
flops.

The tree builder left some leaf buffers at their H-tree branch points, over
30 um from their registers, and spread one leaf of the completion
register over 84 um of the middle band. Such leaves gave routed edges of up
to 76 ps at the typical corner, against the specification's 60 ps. So each
leaf is cut along its longer side into parts of at most 30 um, and each part
is driven by its own copy of the leaf buffer at the centre of its registers.
A leaf that still drives a slow edge on the placement estimate gets a
BUFx16f.

Repair, routing and the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree the SDC is read again, so that the port budgets count from
the built tree, and timing is repaired at SS and FF together, setup to
20 ps above zero and hold to 15 ps. The repair after global routing aims
15 % under the slew and capacitance limits, since weak drivers on long
routed wires otherwise end up over the 320 ps slew limit at SS.

``flow/slice/eco.tcl`` then checks the routed and filled database against
its extracted parasitics. Its hold slack reads about 6 ps above sign-off's.
If the slice misses a slew or capacitance limit, or shows less than 12 ps of
hold at FF, it is repaired (hold to 18 ps) with the other cells held in
place, and every signal net is routed again. Routing only the nets at the
changed cells did not converge on this layout.

Views for the top
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/hake_slice/views``
     - Contents
   * - LEF abstract
     - ``hake_slice.lef``
     - outline, signal pins on M4, supply pins on the M5 straps, obstructions
   * - Liberty at SS (0.63 V, 100 C)
     - ``hake_slice_slow.lib``
     - arcs of the routed slice with its extracted parasitics
   * - Liberty at TT (0.70 V, 25 C)
     - ``hake_slice_typical.lib``
     - the same at TT
   * - Liberty at FF (0.77 V)
     - ``hake_slice_fast.lib``
     - the same at FF

Each Liberty view is written in an OpenROAD session of its own with only its
corner loaded, because with several corners loaded every view would take the
slow clock-to-output. The views are written from the flow SDC, which leaves
every mode's paths open, without its input driver and without its derates.
The driver would be counted into every arc, and the derates would apply a
second time under the top's own. The clock arcs carry the slice's insertion
delay, and the top drives each slice's ``clk`` pin early by the mean arrival
in the table below.

Measured figures
~~~~~~~~~~~~~~~~

Figures come from the whole sign-off run of the routed slice
(``signoff run signoff/hake_slice.toml``) and from the reports under
``runs/``. Paths through the way macros rest on their typical-only timing
view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Worst setup slack at SS, ``func`` and ``bist``
     - +19.4 ps (``u_compare_lookup`` to ``u_update``)
     - 0
   * - Worst hold slack at FF, every mode
     - +11.0 ps (``lk_tag`` into the slice queue)
     - 0, with 5 to 10 ps left for the top
   * - Worst macro path at SS, ``func``
     - +93.7 ps (out of way 7)
     - 60 ps
   * - Mean clock arrival at the flops, SS / TT / FF
     - 306.4 / 216.3 / 165.4 ps
     -
   * - Spread of the port registers about that mean, SS
     - 22.7 ps
     - 58.8 ps (5 % of the period)
   * - Clock skew (sign-off), SS
     - 42.5 ps
     -
   * - Clock pin slew at TT
     - 21.7 ps
     - 60 ps
   * - Static IR drop, worse rail
     - 0.33 % (2.28 mV on VSS)
     - 0.5 %
   * - Power on the workload at TT
     - 78.9 mW, of which 77.1 mW is the way macros' estimate
     -
   * - Placed cells, flops, cell area
     - 14,054, 1,544, 1,996 um2 (54.8 % of the core with the macros)
     -
   * - Global route, M2 to M5
     - 22.6 % of the resource, no overflow
     - no overflow
   * - Detailed route and DRC
     - no router marker, 166,443 um of wire, no DRC marker outside the
       kit's stock rules
     - none
