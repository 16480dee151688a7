Hake-SF model check
===================

We check the filter's protocol with two small Murphi models in ``model/``.
``hake_msg.m`` follows the messages between the device caches, the host, the
filter and the port logic, one transaction at a time. ``hake_pipe.m`` follows
the request queues, the match table and one slice, clock by clock. Both are
explored exhaustively at their size by Rumur, and each stops with a trace at
the first rule it breaks.

Running the models
------------------

``make model`` at the top calls ``make -C model``. It installs the ``rumur``
package with ``apt-get`` when it is missing, generates each verifier in C,
compiles it with ``cc -O2 -mcx16`` and runs it with four threads under a 300 s
limit. Work files and logs go to ``build/model``. A run passes when Rumur
reports no error, and Rumur counts a ``cover`` that is never reached as an
error. The second run of each model is the same file with the constants in the
table changed by the Makefile. These runs are not part of CI.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Model and changed constants
     - States
     - Rules fired
     - Time
   * - ``msg``
     - ``hake_msg.m``
     - 222,907
     - 923,325
     - 7 s
   * - ``msg_two_ways``
     - ``hake_msg.m``, ``WAYS=2``
     - 472,735
     - 1,954,094
     - 18 s
   * - ``pipe``
     - ``hake_pipe.m``
     - 4,425,778
     - 19,433,190
     - 152 s
   * - ``pipe_three_sets``
     - ``hake_pipe.m``, ``SETS=3 RESULT_SLOTS=3 CAPPED_ARRIVALS=false``
     - 290,400
     - 903,215
     - 17 s

The times were taken on the shared 15-core machine. The ``pipe`` run spends
about 40 s on the search and the rest on proving the liveness property.

The message model
-----------------

Two device caches and the host share one set of the filter. In the main run
the set has one way and two lines map to it, so a read of the second line
always evicts the first. Each device holds each line invalid, shared or
exclusive and has at most one request outstanding, and the host has one
``LOOKUP`` or ``LOOKUP_INV`` outstanding. Device requests wait in a ``dreq``
queue and host requests in an ``hreq`` queue. The filter issues either head
when a match entry is free and no waiting entry blocks its line.

An issued request is executed at once. The outcome table of `Hake-SF
interface, Lookup results` is applied to the set, the result joins the east
queue and a victim snoop joins behind it. A match entry stays busy while
holders named by the result (``rsp_due``) or by the victim have not answered,
and it blocks exactly those lines. The port logic takes results and snoops in
east order. For a result with ``rsp_due`` it snoops each holder, to invalidate
or to downgrade as ``inv`` says, and sends the GO once all have answered. For a
victim snoop it snoops each holder. A snoop to a device waits until every GO
to that device from an earlier result has been sent. A device answers every
snoop at once, whether or not it holds the line, and the answer reaches the
match entry with the snoop's ``mid`` and kind. Any way can take an
uncorrectable error at any time, which loses its entry and keeps the way out of
use. One way is lost at most, which in the main run is the whole set.

The model checks the following:

* ownership: at most one device holds a line exclusive, and never beside a
  sharer;
* inclusion: a device that holds a line is in the presence vector of its way,
  or in a holder mask of a waiting entry for that line, unless the set has a
  lost way;
* presence at each lookup: the result names every device that holds the line
  or is owed a GO for it (``LOOKUP``, ``LOOKUP_INV`` and ``RD_OWN``), and for
  ``RD_SHARED`` the exclusive owner;
* order: no snoop reaches a device that is still owed a GO for that line;
* unexpected messages: a GO with no matching request, and a response that
  matches no waiting holder of its kind, are errors;
* deadlock: Rumur's search for states with no way forward, and a liveness
  property that from every state all requests can complete and the match table
  can empty.

The order check needs no record of when the GO became owed. The snoop's own
match entry blocks the line until the device answers, so a read of that line
cannot be executed in between.

The covers require a victim snoop behind a result to a device it snoops, a
result snoop behind a GO to the same device, an evict waiting on a line whose
holders are being snooped, a device holding a line after its entry was lost,
and, with two ways, one entry waiting on a result and a victim together.

The pipeline model
------------------

One rule is one clock cycle. The model holds the M and I registers of both
request queues with their registered blocked flags, the issue register, the
match table, the slice credits and ``lk_credit``, the result-queue
reservations, the slice queue, the stages R, E, C and O and the completion
register X. Between two edges a request may land in an empty M register, a
waiting entry may receive its last snoop response and a result may leave the
east edge. The clock rule then moves every register as `Hake-SF plan,
Pipeline` describes:

* the M and I registers are compared with the table as it stands, and the
  flags are registered;
* an I register issues when its flag is clear, its set differs from the issue
  register's, and the slice credit, a result slot, a free match entry and, for
  a capped request, the waiting cap allow it;
* the slice reads its queue head unless E or O holds a lookup, which is the
  rule that no read starts at ``r+1`` or ``r+3``;
* ``lk_credit`` is high in the cycle after the read, and the credit can be
  used from the cycle after that;
* at X the entry is freed, or a capped lookup may leave it waiting on its own
  line, on the victim's line or on both.

Plain requests stand for ``LOOKUP`` and the evicts, capped ones for the reads
and ``LOOKUP_INV``. The set contents are not modeled, so the outcome of a
capped lookup is chosen freely at X. Lines 0 and 1 share set 0, so that a set
and a line conflict differ, and every further line has a set of its own.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Design
     - ``pipe``
     - ``pipe_three_sets``
   * - Slices
     - 4
     - 1
     - 1
   * - Sets in the slice
     - 256
     - 2
     - 3
   * - Slice queue and credits
     - 4
     - 2
     - 2
   * - Match entries
     - 32
     - 3
     - 3
   * - Waiting cap
     - 24
     - 2
     - 2
   * - Result slots
     - 16
     - 2
     - 3
   * - Requests
     - six opcodes
     - plain and capped
     - plain

The model checks the following:

* no slice holds two lookups to one set between issue and completion;
* a read never starts while E, C or O holds a lookup to the same set, so it
  never sees a stale set;
* a way never sees a read and a write in one cycle;
* no lookup runs on a line that a waiting entry waits on;
* the waiting entries never exceed the cap;
* the slice queue, the result slots and the table never overflow;
* deadlock, and the same liveness property as the message model.

The covers require both heads on one set, a head that is clear in the table
but held by the issue register, a head behind a waiting line, a read held by
the write slot, a capped head held by the cap, a plain lookup issuing while
the cap is reached, a full table and, with three sets, a full slice queue. A
full slice queue comes with a third lookup in the stages, so it needs the
third set.

Findings
--------

Both models pass at the sizes above. The fixes of R1, R3, R5 and R6 in
`Hake-SF design review` hold as the plan states them, and each fails again in
the broken runs below when its fix is taken out. Four points were not settled
by the specification, and the table gives the decision for each.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - No.
     - Finding
     - Decision
   * - 1
     - `Hake-SF interface, Snoops` orders a result's GO ahead of any later
       snoop to that device, but states it among the victim snoops. If the
       port logic ordered only victim snoops, a ``RD_OWN`` hit could snoop
       the first reader before its GO, and that reader then installed the
       line untracked (run ``msg_go_order_victims_only``).
     - The rule covers every snoop that the port logic sends to a device,
       for the holders of a later result as well as for a victim. The
       interface should say so in those words.
   * - 2
     - A host request carries ``cache_id`` 0, so "every device but the
       requester" left device 0 out of a ``LOOKUP_INV`` that missed in a set
       with a lost way, and device 0 kept its copy (run
       ``msg_host_cache_id``).
     - ``LOOKUP_INV`` names all 16 devices, as `Hake-SF interface,
       Uncorrectable errors` now states.
   * - 3
     - When every way of a set is lost, a device read cannot allocate, and
       the interface did not say what happens then.
     - The read records nothing and evicts nothing, as the interface now
       states. The model shows that coherence still holds, because every
       later read or ``LOOKUP_INV`` that misses in such a set snoops every
       other device with ``inv`` 1. Only the tracking is lost, until the next
       sweep. The ``msg`` run loses its only way, so it covers this case.
   * - 4
     - A device that held back its answer to a snoop until its own request
       completed deadlocked the filter, because that request waited on the
       line that the snoop kept blocked (run ``msg_device_waits``).
     - A device answers every snoop without waiting for its own requests, and
       the port logic forwards the answer without waiting either.
       `Hake-SF interface, Snoop responses` should state this, and the
       bench's device models follow it.

The models also rest on decisions that the documents leave open:

* GOs and snoops reach a device in the order in which the port logic sends
  them, and the model applies the order rule to every line of the device, as
  written.
* A device with a ``RD_OWN`` outstanding on a shared line loses the copy to an
  invalidating snoop, and its request then misses or hits as the filter
  finds it.
* Every request, evicts included, ends with a GO from the port logic.
* A snoop response reaches the match table as soon as the device answers.
  A later arrival only keeps the line blocked longer.
* The arbiter's pick between two heads is free, which includes the turn order
  of `Hake-SF interface, Where requests meet`.
* In the pipeline model several snoop responses and result departures may
  land between two edges, which is more than the ports allow and only adds
  behaviour.

Broken rules
------------

``make -C model broken`` builds each model with one rule broken and passes
only if every run stops on its expected message. The order and in-flight
checks catch the faults first, so two runs turn those checks off to show that
the ownership, inclusion and read checks behind them also catch the fault.
These runs use one thread, so the search is breadth-first and each trace is a
shortest one.

.. list-table::
   :header-rows: 1
   :widths: 26 40 26 8

   * - Run
     - Broken rule
     - Reported
     - Steps
   * - ``msg_snoop_first``
     - a victim snoop leaves ahead of earlier results (R5)
     - order
     - 5
   * - ``msg_snoop_first_unchecked``
     - the same, order check off
     - inclusion
     - 6
   * - ``msg_no_go_order``
     - the port logic forwards snoops ahead of earlier GOs
     - order
     - 5
   * - ``msg_go_order_victims_only``
     - GO order kept for victim snoops only (finding 1)
     - order
     - 5
   * - ``msg_go_order_victims_only_unchecked``
     - the same, order check off
     - inclusion
     - 6
   * - ``msg_early_go``
     - GO sent before the holders have answered
     - ownership
     - 6
   * - ``msg_no_downgrade``
     - ``RD_SHARED`` on an exclusive line does not snoop the owner
     - presence
     - 4
   * - ``msg_host_cache_id``
     - host ``LOOKUP_INV`` in a lost set leaves out ``cache_id`` 0 (finding 2)
     - presence
     - 5
   * - ``msg_victim_kind``
     - victim snoops answered with kind 0
     - unexpected response
     - 6
   * - ``msg_device_waits``
     - a device answers no snoop while its own request is outstanding
       (finding 4)
     - deadlock
     - 5
   * - ``msg_device_waits_liveness``
     - the same, Rumur's deadlock check off
     - liveness
     - 10
   * - ``pipe_no_issue_compare``
     - no compare at I with the issue register (R1)
     - two lookups to one set
     - 5
   * - ``pipe_no_issue_compare_unchecked``
     - the same, in-flight check off
     - stale read
     - 8
   * - ``pipe_no_recompare``
     - the flag of a waiting head is not compared again (R1)
     - two lookups to one set
     - 6
   * - ``pipe_no_write_slot``
     - reads may start three cycles after a read (R3)
     - read and write together
     - 9
   * - ``pipe_cap_waiting_only``
     - the cap counts waiting entries only, not capped lookups on their way
       (R6)
     - cap exceeded
     - 20
   * - ``pipe_victim_unblocked``
     - a waiting entry blocks its requested line but not its victim's line
     - lookup on a waiting line
     - 12
   * - ``pipe_sticky_block``
     - a blocked flag is never cleared while the head waits
     - deadlock
     - 14

Testbench cases
---------------

Each trace above gives a directed case for the top-level testbench. Lines A
and B are two line addresses with the same slice and set. To make A the next
victim in a set of ``WAYS`` ways, the other ways are first filled with lines
that two devices hold, so that A, with one holder, has the fewest.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - From
     - Requests
     - Expected
   * - ``msg_snoop_first``
     - Device 0 ``RD_SHARED`` A fills the set's last way, ``res_credit`` is
       withheld, then device 1 ``RD_SHARED`` B.
     - The snoop of A (holders {0}) leaves after device 0's result for A.
       After device 0's answer (kind 1), ``LOOKUP`` A misses.
   * - ``msg_go_order_victims_only``, ``msg_early_go``
     - Device 0 ``RD_SHARED`` A, then device 1 ``RD_OWN`` A, back to back on
       ``dreq``, then host ``LOOKUP`` A.
     - Second result hit, holders {0}, ``inv`` 1, ``rsp_due`` 1. The bench's
       port logic sends device 0's GO before snooping it, and device 1's GO
       after device 0's answer. The ``LOOKUP`` returns holders {1} after that
       answer.
   * - ``msg_no_downgrade``
     - Device 0 ``RD_OWN`` A, then device 1 ``RD_SHARED`` A, then ``LOOKUP``
       A.
     - Second result hit, holders {0}, ``inv`` 0, ``rsp_due`` 1. The
       ``LOOKUP`` returns holders {0, 1}.
   * - ``msg_host_cache_id``
     - Device 0 ``RD_SHARED`` A, a double-bit error planted in A's way, then
       host ``LOOKUP_INV`` A.
     - Miss, ``ecc_err`` 1, holders all 16 devices, ``inv`` 1, ``rsp_due`` 1,
       and A stays blocked until all 16 have answered.
   * - finding 3
     - Double-bit errors in every way of a set, then device 0 ``RD_OWN`` A,
       device 1 ``RD_SHARED`` A and ``LOOKUP`` A.
     - The reads miss with ``ecc_err`` 1, ``inv`` 1 and every device but the
       requester as holders (device 0 included in the second). The
       ``LOOKUP`` names all 16 devices.
   * - ``msg_victim_kind``
     - As the first case, with device 0 answering the victim snoop with
       kind 0 once, then with kind 1.
     - The kind 0 answer is dropped and sets ``PROTO_ERR.unexpected_rsp``.
       The kind 1 answer unblocks A.
   * - ``msg_device_waits``
     - Device 0 ``RD_OWN`` A, then device 1 ``RD_SHARED`` A and device 0
       ``EVICT_DIRTY`` A back to back on ``dreq``.
     - Device 1's result names {0} with ``rsp_due`` 1. The evict waits until
       device 0 has answered, then hits and leaves {1} shared. Both results
       arrive.
   * - ``pipe_no_issue_compare``, ``pipe_no_recompare``, ``pipe_sticky_block``
     - On an idle block, ``LOOKUP`` A on ``hreq`` and ``RD_SHARED`` A on
       ``dreq`` in one cycle, again with A and B, and with the device request
       one and two cycles later.
     - Both complete, the host's first after reset, and the second sees the
       first's update. The slice's in-flight assertion holds.
   * - ``pipe_no_write_slot``
     - On an idle block, ``LOOKUP`` to one set of a slice, then three cycles
       later ``LOOKUP`` to another set of the same slice.
     - First result after 10 cycles, the second after 11, and the way
       assertion holds.
   * - ``pipe_cap_waiting_only``
     - With snoop responses held back, reads that each evict a victim with
       holders, sent back to back until more than 24 would wait, then a
       ``LOOKUP`` on ``hreq``.
     - At most 24 victims wait for answers, the ``LOOKUP`` completes
       meanwhile, and the reads resume as answers return.
   * - ``pipe_victim_unblocked``
     - A set with A as the next victim, device 1 ``RD_SHARED`` B, then host
       ``LOOKUP`` A one cycle later, with device 0's answer held back.
     - The ``LOOKUP`` result comes only after device 0's answer, and it
       misses with no holders.

What the models leave out
-------------------------

The message model has two devices, two lines and one set, and each device has
one request outstanding. It leaves out data and the ``excl`` bit, device
opcodes sent on ``hreq`` and the reserved opcodes, the credits of every
channel, ``ecc_err`` and the error logs, BIST, resets and the sweep. Victim
choice among several ways is only reached after a lost way in the two-way run,
since two lines fit in two ways. A three-line, two-way run took 14 million
states and over ten minutes, so it is not part of ``make model``.

The pipeline model has one slice, so it leaves out the four completions per
cycle of R4 and the steering between slices. A request lands directly in the
M register, so the W and Q stages, the queue macros and the west credits are
left out. It also leaves out the snoop path and the result order, which the
message model covers, and the set contents, ECC, BIST, resets and the sweep.
A run with five sets and the design's four slice credits took 25 million
states and eight minutes, so the slice queue is checked at a depth of two.

The liveness property of the pipeline model has not been seen to fail on its
own. In ``pipe_sticky_block`` Rumur's deadlock check stops first, and with
that check off the liveness proof over five million states did not finish
within the limit.

The models follow the plan. The match table in the RTL splits the conflict
check differently, with the M compare on slice and set only and the full
compare made at I, so that split rests on the slice's in-flight assertion and
the testbench.
