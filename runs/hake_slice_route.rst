Slice clock tree, routing and first whole run
=============================================

The slice was taken from its placed database (``WAYS`` = 12) through the clock
tree, routing, fill and GDS with ``make -f flow/slice.mk slice-final``, its
LEF and its three Liberty views were written with ``slice-views``, and the
whole sign-off run ``signoff run signoff/hake_slice.toml`` read the result.

The tree is built with the twelve way macros taken off the clock net and hung
back on the register tree afterwards, and with clock wires estimated on M4
and M5. The stock buffer list gave only ``BUFx24``, which raised the insertion
delay by about 40 % and doubled the hold buffers, so the tree uses
``BUFx12``. From ``runs/hake_slice_clock_6_final_slow.txt`` (extracted, SS):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival min / mean / max (ps)
   * - registers on the free clock
     - 61
     - 317.8 / 322.4 / 326.1
   * - registers behind clock gates
     - 1,483
     - 331.8 / 349.3 / 373.2
   * - way macros
     - 12
     - 322.8 / 336.0 / 350.8

Insertion delay is 348 ps and the skew over flops and macros 55 ps.

Global routing had no overflow (24 % of the M2 to M5 resource). Detailed
routing cleared its markers in seven passes (5,830, 1,461, 1,264, 137, 20, 14,
14, 0). Hold repair aimed at 10 ps at first and the routed hold at FF came out
about 5 ps under the flow's own estimate, so the margin is now 15 ps.

.. list-table:: Before and after routing (SS setup, FF hold, ps)
   :header-rows: 1

   * - Figure
     - Placed
     - Routed (sign-off)
   * - Setup WNS, func
     - +50.1
     - +33.3
   * - Hold WNS
     - not run
     - +6.9
   * - Worst macro path
     - +160.8
     - +76.8
   * - Standard cells
     - 12,570
     - 13,810

The whole run passed lock, design, bench, size, equivalence, rtl, structure,
crossings, placement, macros, grid, routing, power, IR (0.49 % against the
slice's 0.5 %), DRC, LVS, corners, parasitics, slack, electrical, sdc,
constrained and exceptions. It failed:

* ``coverage`` and ``mutants``, because the slice's design file gave its bench
  only the workload run. With all twelve runs coverage passes and the slice's
  own mutant draw catches 23 of 30 (pending).
* ``gatesim``: the top's concurrent assertion ``snoop_ahead_of_result`` fires
  from a random start before the synchronized core reset has acted (pending).
* ``clocks``: clock-pin slew at TT of 75.6 ps on five pins of the C-stage
  lookup register against 60 ps (pending).
* ``record``: there is no row in ``runs/signoff.csv`` yet (pending).

Antenna rules are not judged on ASAP7, and frozen, rebuilt, levels, goals and
faults had nothing to judge.
