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

After reset, and when ``bist_en`` falls, the slice sweeps its 256 sets, writing
zeros to every way, one set per cycle. ``init_done`` is low during the sweep.

East strip and snoops
~~~~~~~~~~~~~~~~~~~~~

The east strip takes up to four completions per cycle into a 16-entry result
queue (slice 0 first) and sends one result per cycle while it holds a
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
per cycle on all 35 macros at once. The address counter covers 256 words. A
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
The synchronized core reset reaches each slice through one more register.
Requests from APB to the core are levels held in the APB domain until the core
acknowledges them through a synchronizer, and status crosses back as held
copies qualified by a synchronized toggle.

Scan
~~~~

Every flip-flop is a scan flip-flop. The slice has four chains and the top
eight of its own, each stitched by location inside its level. Clock gates take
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
