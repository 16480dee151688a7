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

A spurious mark sets that entry's count to the results then in the queue.
The queue is first in, first out, so every result still ahead of a pending
snoop is among them. A spurious mark can therefore only hold a snoop back
longer, never let it pass a result that entered the queue before it
(Hake-SF interface, Snoops). The interface bounds no snoop delay, so by
this reasoning no bench check can fail on it.

This is reasoning, not a proof. Sign-off's analysis did not replace the
mutant, which stays a survivor in its table. In a
scratch build with the mutant in all four slices, all 12 runs passed.
No better test was found. The slice's control figure is 19 of 20
against the bar of 14.
