Hake-SF interface
=================

Hake-SF is the snoop filter of one memory home agent. It tracks every line held
by up to 16 CXL device caches, answers each host or device request with one
lookup result, and back-invalidates a victim line when an allocation finds its
set full. This document gives what is seen at the ports and registers, in
enough detail to verify the block from it. The internal organisation is in the
plan (`Hake-SF plan`).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to ``pclk``
   * - ``scan_clk``
     - in
     - scan shift clock, 10 ns
   * - ``test_mode``
     - in
     - selects ``scan_clk`` onto the core and APB clock roots
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     - scan chains (12 of the top on bits 11:0, then 4 of each slice,
       slice ``s`` on bits ``12+4s`` to ``15+4s``)

``pclk`` may stop between APB accesses while the core runs on.

All functional inputs are sampled and all functional outputs are driven by
flip-flops on the rising edge of their own clock. While a valid signal is low
its data bus is 0 (``res_data``, ``snp_data``), and ``prdata`` is 0 except in
the cycle that completes a read. ``test_mode`` and
``scan_en`` are held at 0 in functional use.

Requests
--------

The west edge carries two request channels, ``hreq`` from the home agent's
host pipeline and ``dreq`` from its device pipeline. Both use the same 64-bit
request word.

.. list-table:: Request word (``hreq_data``, ``dreq_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``opcode``
     - operation, see below
   * - 59:56
     - ``cache_id``
     - requesting device cache (device requests), 0 on host requests
   * - 55:46
     - ``rtag``
     - request tag, returned in the result
   * - 45:0
     - ``line``
     - line address (physical address bits 51:6)

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Effect on the entry of ``line``
   * - 0
     - ``RD_SHARED``
     - device ``cache_id`` reads the line shared
   * - 1
     - ``RD_OWN``
     - device ``cache_id`` reads the line owned
   * - 2
     - ``EVICT_CLEAN``
     - device ``cache_id`` has dropped a clean copy
   * - 3
     - ``EVICT_DIRTY``
     - device ``cache_id`` has written back and dropped its copy
   * - 8
     - ``LOOKUP``
     - host lookup, no change
   * - 9
     - ``LOOKUP_INV``
     - host lookup, the line leaves every device
   * - others
     - reserved
     - treated as ``LOOKUP``

The opcode alone decides the operation. The channel only decides which queue
holds the request and the ``src`` bit of its result, so a device opcode sent on
``hreq`` is executed as written.

A sender may drive ``*_valid`` for one cycle for each credit it holds. A
request is taken in the cycle in which ``*_valid`` is high. There is no
back-pressure beyond credits.

Lookup results
--------------

Every request gives exactly one result on the east edge.

.. list-table:: Result word (``res_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``rtag``
     - the request's tag
   * - 10
     - ``src``
     - 1 for a request taken on ``dreq``, 0 for ``hreq``
   * - 14:11
     - ``cache_id``
     - the request's ``cache_id``
   * - 30:15
     - ``holders``
     - devices that must be snooped for this request (see below)
   * - 31
     - ``hit``
     - the line had a valid entry before this request
   * - 32
     - ``inv``
     - the holders must invalidate (1) or downgrade to shared (0)
   * - 33
     - ``rsp_due``
     - each holder's snoop response must be returned on ``srsp``
   * - 34
     - ``ecc_err``
     - an uncorrectable error was found in the set
   * - 39:35
     - ``mid``
     - match index that the snoop responses must carry

When ``rsp_due`` is 1 the line stays blocked until every device named in
``holders`` has returned one snoop response with this ``mid`` and kind 0. The
port logic must not grant the line to the requester (send GO) before those
responses have been sent. When ``rsp_due`` is 0, ``holders`` is for
information only and no response is expected.

The table gives the outcome of each operation on the entry of the line. ``D``
is the requesting device, ``V`` the stored presence vector and ``S`` the stored
state. Devices are numbered by ``cache_id``, bit ``d`` of a vector standing for
device ``d``.

.. list-table:: Outcomes
   :header-rows: 1

   * - Request
     - Entry before
     - Entry after
     - ``holders``
     - ``inv``
     - ``rsp_due``
   * - ``RD_SHARED``
     - miss
     - allocated, ``{D}``, shared
     - none
     - 0
     - 0
   * - ``RD_SHARED``
     - shared
     - ``V | {D}``, shared
     - none
     - 0
     - 0
   * - ``RD_SHARED``
     - exclusive, owner ``O != D``
     - ``{O, D}``, shared
     - ``{O}``
     - 0
     - 1
   * - ``RD_SHARED``
     - exclusive, owner ``D``
     - unchanged
     - none
     - 0
     - 0
   * - ``RD_OWN``
     - miss
     - allocated, ``{D}``, exclusive
     - none
     - 0
     - 0
   * - ``RD_OWN``
     - hit
     - ``{D}``, exclusive
     - ``V & ~{D}``
     - 1
     - 1 if ``holders`` is not empty
   * - ``EVICT_*``
     - hit, ``V & ~{D}`` not empty
     - ``V & ~{D}``, state kept
     - none
     - 0
     - 0
   * - ``EVICT_*``
     - hit, ``V & ~{D}`` empty
     - invalid (way freed)
     - none
     - 0
     - 0
   * - ``EVICT_*``
     - miss
     - unchanged
     - none
     - 0
     - 0
   * - ``LOOKUP``
     - any
     - unchanged
     - ``V`` (none on a miss)
     - 0
     - 0
   * - ``LOOKUP_INV``
     - hit
     - invalid (way freed)
     - ``V``
     - 1
     - 1 if ``holders`` is not empty
   * - ``LOOKUP_INV``
     - miss
     - unchanged
     - none
     - 0
     - 0

An evict by a device that is not in ``V`` leaves ``V`` unchanged and reports
``hit`` as for any other hit. An evict that misses is normal, since the line may
have been chosen as a victim while the evict was on its way.

Allocation and victims
~~~~~~~~~~~~~~~~~~~~~~

A device read that misses takes the lowest-numbered free way of its set. A way
is free when its state is invalid and it holds no uncorrectable error. With no
free way, the read evicts the way with the fewest holders. Ties are broken by a
rotating pointer kept by each slice: among the ways with the fewest holders the
first at or after the pointer is chosen, counting upwards and wrapping, and the
pointer then moves to the way after the chosen one. The pointer starts at way 0
after reset and after BIST and moves only on an eviction.

An eviction sends one snoop on the east snoop channel to every holder of the
victim, and the victim's line stays blocked until every holder has answered.
The read's own result is a miss with no holders.

Uncorrectable errors
~~~~~~~~~~~~~~~~~~~~

Every entry is protected by a SEC-DED code. A single-bit error is corrected on
the read, and the corrected entry is what a write-back stores. A way that reads
with an uncorrectable error is never matched and never allocated until the
next initialization sweep, and the result carries ``ecc_err``.

Because the lost entry may have tracked the requested line, a lookup that
misses in a set with an uncorrectable way reports every device as a possible
holder. For ``RD_SHARED`` and ``RD_OWN`` the result then names every device
but the requester in ``holders``, and for ``LOOKUP_INV`` all 16 devices, with
``inv`` 1 and ``rsp_due`` 1, and the line is blocked until all of them have
answered. A device read then allocates as usual, recording only the
requester. For ``LOOKUP`` the result names all 16 devices with ``rsp_due`` 0.
If every way of the set holds an uncorrectable error, a device read records
nothing and evicts nothing. The filter stays safe, because every later miss in
that set again names every other device, but each such miss costs a snoop of
all devices until the next initialization sweep. An evict that misses in such a set
reports ``ecc_err`` and changes nothing. A hit is exact, since the lost entry
cannot hold the same line as a good way, so it follows the outcome table.

Snoops
------

.. list-table:: Snoop word (``snp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 45:0
     - ``line``
     - victim line address
   * - 61:46
     - ``holders``
     - devices that must invalidate the line
   * - 66:62
     - ``mid``
     - match index that the responses must carry
   * - 67
     - ``excl``
     - the victim was held exclusive, so its owner may write data back

A snoop leaves only after every result that entered the result queue before
it, or in the same cycle, has left. The port logic sends the GO of a result to
its device before it forwards any later snoop to that device, whether the
snoop is a victim snoop from ``snp`` or one that the port logic sends for the
``holders`` of a later result.

A victim snoop leaves by the later of two cycles: 6 cycles after the result
that made its victim, and 3 cycles after the snoop before it. This holds when
both east channels can send in every cycle from that result up to the bound.
A channel can send in a cycle when its credits sent three or more cycles
earlier outnumber its transfers before that cycle, because Hake-SF registers a
credit before it counts it. For example, a read that evicts in an idle block
gives its result in cycle 10 and its snoop in cycle 16. Evicting reads to the
four slices in turn, one a cycle, give snoops in cycles 16 to 19, 22 to 25 and
so on, four in every six cycles.

Snoop responses
---------------

.. list-table:: Snoop response word (``srsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``mid``
     - match index from the snoop or result
   * - 8:5
     - ``cache_id``
     - responding device
   * - 9
     - ``kind``
     - 1 answers a victim snoop, 0 answers a result's ``holders``
   * - 15:10
     - reserved
     - 0

Each device named in a snoop or in a result with ``rsp_due`` returns exactly
one response. A device must answer a snoop even while its own requests wait
in Hake-SF, since a waiting request can be held by exactly that line. A response that matches no outstanding holder is dropped and
sets ``PROTO_ERR.unexpected_rsp``.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Channel
     - Credit port
     - Returned by
     - Initial credits
   * - ``hreq``
     - ``hreq_credit`` (out)
     - Hake-SF
     - 64
   * - ``dreq``
     - ``dreq_credit`` (out)
     - Hake-SF
     - 64
   * - ``srsp``
     - ``srsp_credit`` (out)
     - Hake-SF
     - 4
   * - ``res``
     - ``res_credit`` (in)
     - port logic
     - 1 to 31
   * - ``snp``
     - ``snp_credit`` (in)
     - port logic
     - 1 to 31

A credit is one cycle of the credit signal high. Every sender starts with zero
credits after a core reset.

Hake-SF returns its initial west credits, one per cycle on each channel, once
three conditions hold: the core is out of reset, every slice has finished its
initialization sweep, and the block is enabled (``CTRL.enable``). After that it
returns one credit for each request that leaves its queue and for each snoop
response taken. No west credit is returned while BIST runs.

The port logic returns its initial east credits after a core reset, and one
credit for each result or snoop it has taken. The first east credit must not be
sent before the 6th rising edge of ``clk`` after ``rst_n`` rises (counting that
edge as the first at which ``rst_n`` is seen high). Credits sent earlier can be
lost. Hake-SF sends a result or a snoop only while it holds a credit of that
channel, and never holds more than 31.

Latency and throughput
----------------------

A request valid on the west edge in cycle 0 gives its result on ``res_valid``
in cycle 10 when it meets no other request and holds credits. The block
sustains 0.95 requests per cycle on spread addresses with the mix below, which
is the mix of the ``FIGURE requests_per_cycle`` run.

.. list-table:: Workload of the throughput figure
   :header-rows: 1

   * - Item
     - Value
   * - Device requests (``dreq``)
     - 75 %: ``RD_SHARED`` 35, ``RD_OWN`` 20, ``EVICT_CLEAN`` 10, ``EVICT_DIRTY`` 10
   * - Host requests (``hreq``)
     - 25 %: ``LOOKUP`` 15, ``LOOKUP_INV`` 10
   * - Addresses
     - uniform over 16,384 consecutive lines, 16 in every set against 12 ways
   * - Snoop response latency
     - 16 cycles from the snoop or result to its response
   * - East credits
     - 8 results and 8 snoops, returned 2 cycles after each transfer

Where requests meet
-------------------

Requests are issued one per cycle, in order within each queue. When both queue
heads can issue in one cycle, the queue that holds the turn issues and the turn
passes to the other; a queue that issues alone leaves the turn where it is. The
host queue holds the turn after reset. Across the two queues the order is
otherwise free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one set (same slice and set), any lines
     - executed in issue order, the second sees the first's update
   * - Two requests to one line from one queue
     - executed in queue order
   * - Two requests to one line from both queues in one cycle
     - executed in turn order (free from the senders' view)
   * - A request to a line blocked by outstanding snoop responses
     - waits at its queue head, the other queue continues
   * - A request whose slice, set and tag bits 11:0 equal those of a line
       waiting for responses
     - waits at its queue head as if blocked
   * - Several slices completing in one cycle
     - all their results queued in that cycle, lowest slice first (the slot
       rule and the slice credits allow at most three at once)
   * - Results of different slices
     - order free
   * - Results of one slice
     - in issue order
   * - A snoop and an earlier result
     - the result leaves first
   * - A snoop response and a completion for one match entry
     - cannot meet, since responses are only due after the completion
   * - An evict and a victim snoop of the same line
     - both complete; the evict misses if the victim was already replaced,
       and the device still answers the snoop
   * - Match table full, or 24 entries waiting for responses
     - reads and ``LOOKUP_INV`` wait at their head; ``LOOKUP`` and evicts still
       issue while an entry is free

Registers
---------

The APB port is a 32-bit APB3 slave with wait states. An access to an address
not listed completes with ``pslverr`` 1 and reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:0 0x48534601
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``enable``: write 1 to enable; reads the core's enabled state; a write
       of 0 is ignored
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - 0 ``start``: write 1 to start BIST
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 ``init_done``, 1 ``enabled``, 2 ``bist_busy``, 3 ``bist_done``,
       4 ``bist_pass``, 5 ``core_in_reset``
   * - 0x010
     - ``BIST_FAIL_LO``
     - RO
     - 15:0 slice 0 ways, 31:16 slice 1 ways (bit ``w`` for way ``w``)
   * - 0x014
     - ``BIST_FAIL_HI``
     - RO
     - 15:0 slice 2 ways, 31:16 slice 3 ways
   * - 0x018
     - ``BIST_FAIL_TOP``
     - RO
     - 0 host queue, 1 device queue, 2 match-table payload
   * - 0x01C
     - ``BIST_CYCLES``
     - RO
     - 31:0 core cycles from BIST start to the end of the following sweep
   * - 0x020
     - ``ECC_LOG``
     - RO, write clears
     - 7:0 uncorrectable count, 15:8 corrected count (both saturate at 255),
       25:16 index (slice and set) of the first uncorrectable error,
       31 that index is valid
   * - 0x024
     - ``PROTO_ERR``
     - RO, write clears
     - 0 ``unexpected_rsp``, 1 ``res_credit_overflow``, 2 ``snp_credit_overflow``

Control requests (``CTRL.enable``, ``BIST_CTRL.start``, the clear of
``ECC_LOG`` and ``PROTO_ERR``) are decided in the core. The APB access waits
until the core has answered. A write of ``BIST_CTRL.start`` completes with
``pslverr`` 1, and starts nothing, while the block is enabled or BIST is
running. A write of ``CTRL.enable`` completes with ``pslverr`` 1 while BIST is
running. A write with bit 0 clear to ``CTRL`` or ``BIST_CTRL`` completes with
``pslverr`` 0 and does nothing, also while BIST runs or the block is enabled. A
write to a read-only register, and a read of ``BIST_CTRL``, which reads 0,
complete with ``pslverr`` 0 and have no effect. Status and logs are copies held in the APB domain, which follow the
core within 10 ``pclk`` cycles.

BIST
----

BIST is started over APB after a core reset and before the block is enabled.
``STATUS.bist_done`` falls when BIST starts. BIST runs March C- on all 51
macros at once (the 48 way macros and the top's three register files) at the
core clock, then runs the initialization sweep, which clears the filter.
``STATUS.bist_done`` then rises,
``BIST_FAIL_*`` name each failing macro, and ``BIST_CYCLES`` gives the time
taken, which is under 6,000 cycles. Software then enables the block.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low at one rising edge of ``clk`` or more
     - The core, every slice and the east and west port logic are reset
       together. Queues, the match table, credits, the enabled state,
       ``PROTO_ERR``, the ECC log and the BIST results (``STATUS.bist_done``
       and ``bist_pass``, ``BIST_FAIL_*``, ``BIST_CYCLES``) are cleared. The
       reset acts three rising edges of ``clk`` after each edge at which
       ``rst_n`` is seen low: results, snoops and west credits can still leave
       at the three edges after the first such edge, none leave after them,
       and nothing taken before the reset leaves after it. After ``rst_n``
       rises each slice sweeps its 256 sets to invalid, and west credits return
       once the block is enabled again.
   * - ``presetn`` low
     - Only the APB domain is reset: ``pready`` is low, and ``prdata`` and
       ``pslverr`` are 0. The core keeps its traffic and its enabled state. An
       access started while ``presetn`` is low or in the first cycles after it
       rises waits until the APB logic is out of reset and then completes
       normally. An access in progress when ``presetn`` falls is abandoned; a
       control write in it may have acted.
   * - ``rst_n`` low during a control access that waits on the core
     - A control access waits on the core from the rising edge of ``pclk``
       that samples its access phase until it completes, and the core answers
       it also while the core is in reset. If ``rst_n`` is seen low at a rising
       edge of ``clk`` in that time, or at either of the two edges before it,
       the access completes with ``pslverr`` 1 and has no effect, without
       waiting for the reset to end; but an access that the core accepted
       before its reset acted completes with ``pslverr`` 0, and the reset then
       clears its effect. ``STATUS.core_in_reset`` reads 1 while the core is
       in reset and until the APB side has seen it leave reset.

No port accepts a transfer while the logic behind it is in reset, and no
credit is returned then.
