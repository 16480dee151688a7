Mutant survivors and the tests that answer them
===============================================

Runs of 2026-12-23 on the working tree of the commit that adds this record
(bench and way RAM model changed, RTL unchanged since the RTL freeze):

* ``signoff run signoff/hake_sf.toml --only design,bench,gatesim,coverage,mutants -j 3``
  (outside ``build/``): design 14 of 14, bench 17 of 17, gate-level runs 24
  of 24, coverage 100 % of lines and 99.68 % of branches, mutants 30 of 30
  and 20 of 20 (one more drawn mutant proved equivalent and replaced:
  ``rtl/hake_regfile_collar.sv:78``).
* ``signoff run signoff/hake_slice.toml --only design,bench,gatesim,coverage,mutants -j 3``
  (outside ``build/``): design 14 of 14, bench 15 of 15, gate-level runs 24
  of 24, coverage 100 % of lines and 98.89 % of branches (the one branch
  left is ``rtl/hake_slice_queue.sv:65``, ``else if (checks_armed)``, as in
  the slice's earlier whole runs), mutants 30 of 30 and 19 of 20, one
  survivor (below).

Before them, the last whole runs left two survivors at the top
(``rtl/hake_core_regs.sv:237`` and ``:245``, 29 of 30 and 19 of 20) and
three at the slice (``rtl/hake_way.sv:62`` twice, ``rtl/hake_slice.sv:307``;
slice mutant table of 2026-12-22 at commit 939305d). The slice's three had
not been written down in any record until now.

Held register copies: ``hake_core_regs.sv:237`` and ``:245``
--------------------------------------------------------------

The mutants:

* 237, ``status_toggle`` stuck at 0 in ``status_toggle == echo_seen``: the
  core loads its held registers in every cycle while the echo reads 0, and
  not only when it flips the toggle.
* 245, ``hold_load`` stuck at 1 on ``hold_status`` alone: STATUS is loaded
  in every cycle, the other held registers only with the toggle.

At the specified clocks neither can be seen at the ports (route record,
section Not run or not met): a new copy comes every third ``pclk`` cycle
and the fastest read takes three, so no two reads return one copy.

The new test. ``test_mode`` selects ``scan_clk`` onto both clock roots
(Hake-SF interface, Clocks and resets). With ``scan_en`` at 0 the block
then runs its function with the core and the APB side on one 10 ns
clock. The toggle and its echo each pass a two-flop synchronizer, so a copy
is taken every 6 cycles, and a read of BIST_CYCLES right after a read of
STATUS can return the same copy. ``test=bist`` now ends with
``check_held_copies`` in ``tb/hake_sf_tb.sv``:

* both domains are reset, ``test_mode`` rises, and both come out of reset;
* twelve BIST runs follow, each started and polled at another phase of
  the copies. The bench reads STATUS and BIST_CYCLES back to back until
  STATUS shows ``bist_done``;
* check 1: the BIST_CYCLES read right after the first STATUS read with
  ``bist_done`` at 1 equals the value read 40 cycles later (Hake-SF
  interface, BIST: ``bist_done`` rises, then BIST_CYCLES gives the time
  taken);
* check 2: two values of the running count differ by a multiple of 6,
  one copy per toggle flip (Hake-SF plan, Reset and crossings);
* at least 100 steps of the running count must be read.

The watchdog of ``test=bist`` is 600 us, since the twelve runs take about
350 us of simulated time. The bench's run list is unchanged: sign-off
allows at most 12 runs, and a thirteenth, ``+test=holds``, failed the
design check ("13 runs (at most 12)").

Seen to fail. Scratch builds (Verilator, the bench's own command, not
committed) had each mutant written into a copy of the RTL by hand. The
design passed: 4,853 steps of the running count, none off the 6-cycle
grid, and no run with BIST_CYCLES behind STATUS.

* 237: ``BENCH FAIL``, "BIST_CYCLES read 19 after 10 in run 0: copies not
  6 cycles apart". 4,045 of 4,853 steps were off the grid.
* 245: ``BENCH FAIL``, "BIST_CYCLES read 2825 right after
  STATUS.bist_done read 1 in run 1, and 2827 later". Two of the twelve
  runs were stale.

Both are caught in sign-off's mutant check above.

Weakness: check 2 follows the register block's crossing as built (two
synchronizer stages each way), not a figure of the interface. A design
with a deeper synchronizer would need its period changed. Check 1 catches
245 in 2 of the 12 runs; the phases are fixed, since the run is
deterministic.

Way RAM enable: ``hake_way.sv:62``
----------------------------------

The mutants: ``ram_enable`` stuck at 1, and ``read`` stuck at 1 in
``read || write``. Both leave the way's macro enabled in every
functional cycle. This costs read power and no function, since a write
still needs its own enable and the kit's model reads the old word.

The new test. The bench sets ``hake_tb_check::macros_idle`` in
``check_logs_clear``, 8 cycles after the traffic has drained, for 112
cycles. All twelve runs call it. The way macro's simulation
model (``tb/macros/fakeram_256x64.sv``) fails the run if ``ce_in`` is
high while that flag is set.

Seen to fail. In a scratch build with ``read`` stuck at 1 in every way,
all 12 runs ended ``BENCH FAIL``, first with
``hake_sf_tb.dut.u_slice_0.g_way[0].u_way.u_ram.u_macro enabled while the
block is idle``. The design passes all 12. Sign-off's slice mutant check
catches both mutants.

Survivor: ``hake_slice.sv:307``
-------------------------------

``cpl_next_victim`` stuck at 1. The east strip then takes a victim mark
(``results_ahead`` and ``ahead_clear`` of the completion's match entry) on
every completion of that slice, not only on those with a victim. A mark is
read only by a snoop that carries the same match index.

The first record of this survivor said that a spurious mark can only hold a
snoop back, and that no check can fail on it because the interface bounded no
snoop's departure. The bound is now stated and checked (below), but the
mutant still passes, because a spurious mark never reaches a snoop at all. A
completion always carries the index of an entry that holds a lookup (the
match table asserts this). A victim's entry waits from its completion until
every holder has answered, and a holder answers only a snoop that has left.
So a spurious mark lands only on an index whose snoop has already left, and
the next victim on that index writes its own mark before its snoop is built.
With the neighbours keeping the interface's rules, the mutant changes nothing
at any port of the top. Only a victim answer sent before its snoop could
bring a spurious mark to a waiting snoop, and the interface gives no outcome
for that.

Scratch builds (Verilator with the bench's own options, not committed) had
the mutant in all four slices, with the bench as it was before this change:

* every result and snoop left the east edge in the same cycle with the same
  word as with the design, in all 12 runs;
* a monitor on the east strip counted 52,384 marks with the mutant and 2,814
  with the design. None of them fell on a match index whose snoop had not
  yet left.

The bound. A victim snoop leaves by the later of two cycles: 6 cycles after
the result that made its victim, and 3 cycles after the snoop before it,
while both east channels can send (Hake-SF interface, Snoops). It follows
from the pipeline. With nothing ahead of it, a victim's completion reaches
the east strip in cycle ``c`` (9 for an idle request), and its result leaves
in ``c+1`` at the earliest. The match table registers the completion
(``c+1``), the snoop builder's buffer holds the victim from ``c+2`` and
writes the payload then, reads it in ``c+3``, and registers the snoop word
for ``c+5``. The east snoop queue takes it in ``c+6`` and the port register
sends it in ``c+7``, which is 6 cycles after the earliest result. The
builder sends against four credits of the snoop queue, and a credit comes
back one cycle after its snoop has left, a loop of 6 cycles. A snoop held by
that loop therefore leaves at most 3 cycles after the one before it (four
snoops in every six cycles). Results queued in the victim's cycle from
higher slices leave in the next two cycles, and a snoop can leave in the
cycle after the last result ahead of it, so they do not move the bound. A
credit counts inside the block from the third cycle after it is sent,
because the credit input is registered and then counted.

The check. ``check_snoop_deadlines`` in ``tb/hake_tb_check.sv`` is called by
the port logic model (``tb/hake_tb_port_logic.sv``) every cycle. It fails
the run (assertion ``snoop_in_time``) when a victim snoop has not left by
its bound, unless either east channel could not send in some cycle between
the result and the bound. ``test=completions`` now includes
``check_victim_burst``, with twelve evicting reads over the four slices, one
a cycle, so that the second term of the bound is reached. The run list is
unchanged at 12 runs. Over the 12 runs, 2,724 of 2,826 victim snoops were
timed against the bound (190 of them with the bound set by the snoop
before), and the others had a blocked east channel in their window. In a
scratch build with a trace of every timed snoop, 2,500 left exactly 6 cycles
after their result, and in the burst the fifth and ninth snoops left exactly
3 cycles after the ones before them, so neither term has any slack.

Seen to fail, on a different input. The line-307 mutant cannot fail the
check, as shown above, and with it in all four slices the new bench passed
all 12 runs in a scratch build. A scratch copy of the RTL with one more
register on the snoop port (every snoop one cycle late) failed 11 of the 12
runs (``test=slow_snoop`` makes no victims), for example ``test=latency``::

  ERROR cycle 2588: victim snoop for line 207cfc772b48 (mid 2) not sent by cycle 2588: its result left in cycle 2582, no snoop before it, and both east channels could send
  BENCH FAIL 6 checks failed, first: victim snoop for line 207cfc772b48 (mid 2) not sent by cycle 2588: its result left in cycle 2582, no snoop before it, and both east channels could send

The same copy passed all 12 runs with the bench as it was before this check.

Result, with the bench and interface of this change:

* ``signoff run signoff/hake_slice.toml --only design,bench,mutants -j 4``
  (outside ``build/``): design 14 of 14, bench 15 of 15, mutants 30 of 30
  (one more proved equivalent: ``rtl/hake_slice_merge.sv:59``) and 19 of 20.
  The survivor is still ``rtl/hake_slice.sv:307``, ``cpl_next_victim`` stuck
  at 1.
* ``signoff run signoff/hake_sf.toml --only design,bench,mutants -j 4``
  (outside ``build/``): design 14 of 14, bench 17 of 17, mutants 30 of 30
  (one proved equivalent: ``rtl/hake_regfile_collar.sv:78``) and 20 of 20.

Coverage and gate-level runs were not repeated with the new bench.

This is reasoning and simulation, not a proof. Sign-off's analysis did not
replace the mutant, since it judges the slice's own outputs, where
``cpl_next_victim`` does change. The survivor stays listed in its table. The
slice's control figure is 19 of 20 against the bar of 14.
