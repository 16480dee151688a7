Slice clock tree, routing and whole runs
========================================

The slice was taken from its placed database (``WAYS`` = 12) through the
clock tree, global and detailed routing on M2 to M5, fill, the routed
database check of ``flow/slice/eco.tcl``, the final report and the GDS with
``make -f flow/slice.mk slice-final``, and its LEF and three Liberty views were
written with ``slice-views``. Each pass ended with the whole run
``signoff run signoff/hake_slice.toml``. It took five passes. The first
three ran on the RTL of commit cb81ab6, and the last two on b467633, which
adds the ``cpl_next`` and ``cpl_next_victim`` outputs. Pass 5 is a repair of
pass 4's routed database.

Clock tree
----------

The tree builder's own buffer list held ``BUFx24`` alone. With it the flops
saw 384 ps of insertion delay at SS (placement parasitics) and the repair
after the tree inserted 782 hold buffers, against 369 ps and 448 with
``BUFx12``, so the tree uses ``BUFx12``. The twelve way macros are taken off
the clock net while the tree is built. Hung on a copy of the leaf buffer of
the nearest register, they arrived 433 to 496 ps at SS against the flops'
mean of 384 ps, and without a buffer at the pin the long wires gave their
pins edges of up to 82 ps. Each macro now takes a copy of the free tree
buffer whose arrival plus the wire to the macro lands nearest the flops'
mean, and a second buffer beside its pin. Their arrivals then fell within
the flops' spread.

``flow/slice/report_clock.tcl`` measures the final tree at each corner on
the flow's extraction (late arrival from the ``clk`` pin, derated):

.. list-table:: Clock tree of pass 5 (``runs/hake_slice_clock_6_final_*.txt``)
   :header-rows: 1

   * - Corner
     - Mean at the flops (ps)
     - Skew over the flops (ps)
     - Skew with the macros (ps)
     - Worst clock pin slew (ps)
   * - SS
     - 330.5
     - 47.7
     - 70.4
     - 37.2
   * - TT
     - 232.9
     - 37.1
     - 48.9
     - 26.9
   * - FF
     - 177.9
     - 32.2
     - 37.8
     - 21.8

Sign-off's own figures, midway between early and late arrival, are a mean
of 306.4 ps at SS, 42.5 ps of skew and 22.7 ps for the port registers' worst
distance from the mean.

Cause and fix
-------------

**Pass 1.** The whole run failed ``electrical`` on 21 pins at SS:

::

    FAIL  electrical   16 of 19 items passed, 104 s
            fail slew/func/SS: 21 pins over; worst _17965_/A1 0.35 ns (at most 0.32), _15013_/B2 0.3499 ns (at most 0.32)

The nets were weak drivers (``SDFHx1`` QN, ``OAI21x1``) on routed wires of
about 100 um, which the repair after global routing had brought only to the
limit on its estimate. Hold at FF was 4.9 ps, against the 5 to 10 ps that the
top and flat timing need. The repair after global routing now aims 15 %
under the slew and capacitance limits (``flow/slice/pre_grt.tcl``), and hold
repair aims at 15 ps instead of 10.

The same misses were also repaired on the routed database, as a trial of
``eco.tcl``. Rerouting only the nets at the changed cells did not converge:

::

    Completing 100% with 800511 violations.
    Error: checkConnectivity break, net _01542_
    make: *** [Makefile:614: do-6_1_fill] Error 1

With every signal wire destroyed and the guides kept, the router ended with
no marker, the 21 slew misses were gone, and the hold slack at FF rose from
3.3 to 7.9 ps on the flow's own SDC. That took 71 minutes on a loaded
machine, so ``eco.tcl`` repairs only when the routed database still misses
after the flow.

**Pass 2.** Slew and hold were met, but ``clocks`` failed at TT:

::

    FAIL  clocks       12 of 15 items passed, 344 s
            fail slew/func/TT: 75.608 ps (at most 60), u_correct_lookup.q[55]$_DFF_P_/CLK; 5 of 1544 pins over

The tree builder had left leaf buffers at their H-tree branch points, over
30 um from the registers that they drive, and upsizing them to ``BUFx16f``
did not help. Pass 3 moved every leaf buffer to the centre of its registers.
It routed clean, but its RTL was replaced before its whole run.

**Pass 4.** On the new netlist one leaf of the completion register spread
15 registers over 84 um, and its estimated edge was 56 ps at TT before
routing. ``post_cts.tcl`` now cuts each leaf along its longer side into parts
of at most 30 um, each with its own copy of the leaf buffer at the centre of
its registers. The estimated worst edge fell to 20 ps at TT. The whole run of
pass 2 also showed the worst IR drop (0.485 % of the 0.5 % allowed) at the
macros' pin buffers, which stood on the short row ends beside the macros, so
those now stand 3 um into the pin channel. The drop fell to 0.33 %.

**Pass 5.** Pass 4 passed every layout and timing check, but left 4.9 ps of
hold at FF, on the input paths from ``lk_tag`` into the slice queue, against
the 5 to 10 ps that the top and flat timing need. The routed database's own
check read 11.1 ps on the same layout, so its target is now 12 ps and its
repair aims at 18 ps. It added 140 hold buffers and routed every signal net
again with no marker left, and the whole run then read 11.0 ps of hold at
FF and 19.4 ps of setup at SS. Only
``mutants``, ``gatesim`` and ``record`` remain, each in ``signoff/pending``.

Before and after
----------------

.. list-table:: Whole runs (``signoff run signoff/hake_slice.toml``)
   :header-rows: 1

   * - Figure
     - Pass 1
     - Pass 2
     - Pass 4
     - Pass 5
   * - RTL
     - cb81ab6
     - cb81ab6
     - b467633
     - b467633
   * - Setup WNS at SS (ps)
     - +20.0
     - +33.3
     - +21.9
     - +19.4
   * - Hold WNS at FF (ps)
     - +4.9
     - +6.9
     - +4.9
     - +11.0
   * - Pins over the slew limit at SS
     - 21
     - 0
     - 0
     - 0
   * - Clock pin slew at TT (ps, limit 60)
     - 59.9
     - 75.6
     - 21.7
     - 21.7
   * - Mean clock arrival at SS (ps)
     - 321.7
     - 323.3
     - 307.3
     - 306.4
   * - IR drop (%, limit 0.5)
     - 0.48
     - 0.49
     - 0.33
     - 0.33
   * - Hold buffers after the tree
     - 358
     - 692
     - 852
     - 852, and 140 on the routed database
   * - Placed cells
     - 13,479
     - 13,810
     - 13,914
     - 14,054
   * - Wire length (um)
     - 178,031
     - 178,111
     - 166,399
     - 166,443
   * - Router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Checks that failed
     - electrical, coverage, mutants, gatesim, record
     - clocks, coverage, mutants, gatesim, record
     - mutants, gatesim, record, and clocks on a stale pending row
     - mutants, gatesim, record (all pending)

Stage times of pass 4 on 8 threads: clock tree 58 s, global route 165 s,
detailed route 1,898 s (20 passes, from 5,790 markers down to 0), fill
14 s, routed database check 38 s, final report 107 s, GDS 6 s. The hold
repair of pass 5 took 2,143 s, nearly all of it in the router. A whole run
took 6 to 10 minutes, and the views 1 minute.

Report lines
------------

Global route of pass 4 (``runs/hake_slice_route_congestion.txt``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              306550         81771           26.67%             0 /  0 /  0
    M3              384972        101154           26.28%             0 /  0 /  0
    M4              297977         81524           27.36%             0 /  0 /  0
    M5              281565         23104            8.21%             0 /  0 /  0
    Total          1271064        287553           22.62%             0 /  0 /  0

The routed database check of pass 5 (``6_1_fill.log``)::

    ECO: 0 slew and 0 capacitance violations, worst hold slack 11.1 ps (target 12.0)
    [INFO RSZ-0032] Inserted 140 hold buffers.
    ECO: 13914 cells held, 14479 nets routed again

Worst paths on the final layout (``runs/hake_slice_route_slow.txt`` and
``runs/hake_slice_route_fast.txt``, functional mode)::

    Setup (ps): worst slack max 13.2, tns max 0.0        (SS, to the output cpl_holders[0])
    Hold (ps): worst slack min 9.8, tns min 0.0          (FF, from the input bist_addr[0])

These scripts read the flow's extraction with one RC set for both corners,
and sign-off's own extraction gives +19.4 and +11.0 ps on the same layout.
Clock figures for every corner, after the tree and on the final layout, are
in ``runs/hake_slice_clock_*.txt``.

Not checked
-----------

* Flat timing across both levels, and the top's use of the views: the top
  has not been placed on these views yet.
* The way macros have only a typical timing view and Liberty power, so every
  slack on a macro path and the power and IR figures are estimates.
* The DRC deck ran on 45 of the die's 224 windows, and its markers in the
  rules that stock blocks also break are not judged. LVS traced metal and
  vias to the cells' pins and extracted no device.
* ASAP7 has no antenna rules, so no antenna was checked.
* ``gatesim`` fails in the top's east strip, before the slice is reached, so
  the final netlist of the slice has not been simulated with random starts.
