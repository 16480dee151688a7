Hake-SF design review
=====================

The plan was reviewed before design work by working concrete cases through it:
ordinary traffic, limits and mode changes, and the timing, area, track and
power budgets. A second reading of the plan and the requirements added cases
S1 to S6. Each row gives the failing case as found, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench runs
are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two requests to one set, back to back or at both heads, were both
       issued because the second was compared with a table that did not yet
       hold the first. The second read the set before the first wrote it.
     - high
     - Two-part conflict check: registered compare of the M and I registers
       with the table, and a compare at I with the issue register.
     - ``test=conflict``, the slice's in-flight assertion, the pipeline model
       (`Hake-SF model check`)
   * - R2
     - A two-entry slice queue capped throughput below 0.95 requests per
       cycle with the credit returning four cycles after issue.
     - high
     - Four-entry slice queues and a 16-entry result queue.
     - ``test=workload`` (``requests_per_cycle`` and the device-only figure)
   * - R3
     - A read three cycles after the previous one met that read's write slot.
     - medium
     - No read in ``r+1`` or ``r+3`` after a read in ``r``.
     - way assertion, ``test=conflict`` (lookups three cycles apart),
       ``test=latency``
   * - R4
     - Several completions arrive in one cycle. An exhaustive search of the
       slot rule with the slice credits shows that at most three slices can
       complete together, but the units take four, as the plan asked.
     - medium
     - The east strip and the match table take four completions a cycle.
     - ``test=completions`` (three slices in one cycle, every rotation)
   * - R5
     - A victim snoop overtook the result that allocated the line.
     - medium
     - A snoop leaves after every result queued before it; GO before snoop at
       the port logic.
     - ``test=ordering``, the message model
   * - R6
     - Victims could fill the match table.
     - medium
     - At most 24 waiting entries; stated workload mix and response latency.
     - ``test=workload``, ``test=slow_snoop``
   * - R7
     - The 12 um channels cannot carry the buses on M6 and M7 alone.
     - high
     - Buses also run over the slices on M6 and M7; track budget kept.
     - top global route, floorplan check script
   * - R8
     - The IR-drop split did not close with point-fed bumps.
     - medium
     - Feed points spread under each bump; 2.5 % top, 0.5 % slice.
     - ``ir`` check at both levels
   * - R9
     - BIST ran over live state.
     - high
     - BIST only after reset and before enable, ``pslverr`` otherwise, sweep
       after BIST.
     - ``test=bist``
   * - R10
     - A core reset alone left the credit loops out of step.
     - medium
     - ``rst_n`` resets the neighbours too.
     - ``test=core_reset``
   * - R11
     - APB and the core saw a core reset at different times.
     - medium
     - Level requests held until acknowledged, ``pslverr`` on core reset.
     - ``test=apb_reset``
   * - S1
     - After ``LOOKUP_INV`` or a read-owned hit, the line was free again while
       its old holders were still being snooped, so a second device could
       own it.
     - high
     - The result carries ``rsp_due`` and ``mid``; the entry blocks the line
       until every named holder has answered; read-owned stores only the
       requester.
     - ``test=conflict``
   * - S2
     - Several victims complete in one cycle, but the payload macro has one
       write port.
     - high
     - A 24-entry victim buffer ahead of the payload; a snoop is built only
       after its address is written.
     - ``test=completions``
   * - S3
     - East credits sent while Hake-SF was still in reset were lost.
     - high
     - The interface fixes the earliest cycle for the first east credit; the
       bench sends them exactly then.
     - ``test=core_reset``
   * - S4
     - The block could be enabled while BIST overwrote its memories, and a
       BIST start after ``presetn`` alone was checked against a cleared APB
       bit.
     - high
     - The core decides both: enable is refused during BIST, BIST is refused
       while enabled, and no credit returns before the sweep after BIST.
     - ``test=bist``, ``test=apb_reset``
   * - S5
     - An uncorrectable entry hid a device that still held the line.
     - high
     - A miss in a set with an uncorrectable way names every other device,
       with ``inv`` and ``rsp_due``.
     - ``test=ecc``
   * - S6
     - The collar select was timed in neither core-clock mode.
     - medium
     - The select is registered inside each level before the collars, so the
       path is timed in every mode, and it changes only with two idle cycles
       on each side.
     - slice and top timing, ``test=bist``
