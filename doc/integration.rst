Hake-SF integration notes
=========================

These notes are for placing ``hake_sf`` in a chip: what the hand-off holds,
how the block is placed, supplied, clocked, reset and tested, and what its
timing views assume. Behaviour at the ports and registers is in
`Hake-SF interface`; floorplan, grid and clocking are in `Hake-SF plan`.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the routed
databases into ``build/handoff``, with a ``MANIFEST`` of every file and its
MD5 sum. The top's views come from its final layout (the second ECO round,
flow variant ``final``), the slice's from its routed layout. A chip needs
only the top's; the slice's are there for a flat check of the block.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hake_sf/hake_sf.gds``
     - the top's layout with the four slices merged in; the register files
       have no layout in the kit (see Limits of the views below)
   * - ``hake_sf/hake_sf.lef``
     - LEF abstract: outline, signal pins, supply pins, obstructions
   * - ``hake_sf/hake_sf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Liberty at SS, TT and FF, each written in an OpenROAD session with
       only its own corner loaded (the slices' views of the same corner)
   * - ``hake_sf/hake_sf.v``
     - the routed netlist of the top, with ``hake_slice`` as a cell
   * - ``hake_sf/hake_sf.spef``
     - the flow's extraction of the top's own nets
   * - ``hake_sf/hake_sf_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - the block's constraints by mode
   * - ``hake_slice/...``
     - the same set for the slice, whose SDC files time it alone against
       its port budgets

Each Liberty view is of the functional mode (``hake_sf_func.sdc`` with its
input drivers and its derates left out, since the chip applies its own). In
it ``test_mode`` and ``scan_en`` are held at 0: ``scan_in`` and
``scan_out`` carry arcs against ``clk`` only, as the functional
constraints time them, and ``scan_clk`` has none. The shift mode is timed
from the netlist, the SPEF and ``hake_sf_shift.sdc``. The arcs count from
the clock pins, with the block's insertion delay inside them.

Placement
---------

The die is 380.754 x 276.75 um, and the core sits 2.16 um inside it. The
block has no I/O cells, and its pins lie on its four edges:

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

The block stands best with its west edge toward the request sources and its
east edge toward the home agent's port logic, which takes results and
snoops. Its signals are routed on M2 to M7 and its grid reaches M9. The LEF
abstract obstructs M1 to M9 over the whole outline, so the chip routes no
wire across the block, and its VDD and VSS pins are the M9 straps.

Power
-----

The block has one supply, VDD at the kit's 0.7 V, and VSS. Its grid ends in
M8 and M9 straps of 1.6 um on a 5.4 um pitch over the whole die, and it is
meant to be fed from a bump array above the die. Sign-off's drop analysis
assumes a bump of each rail every 50 um in both directions, the VSS array
offset by 25 um in x and y from the VDD array, with 16 um pads
(``scripts/bump_sources.py`` writes these feed points, `Hake-SF plan`,
section Power grid). A chip that feeds the block more sparsely must run
its own drop analysis: the block's drop at that array is within its 2.5 %
limit with little to spare (see the README's table).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk``
     - 1.176 ns (850 MHz)
     - core and every slice, modes ``func`` and ``bist``
   * - ``pclk``
     - 10 ns
     - APB registers; may stop between APB accesses
   * - ``scan_clk``
     - 10 ns
     - every register in ``shift``, through the top's clock muxes

The three clocks are asynchronous to each other, and each enters one clock
tree of the block. Port budgets count from the mean clock arrival at the
block's own registers, so the chip drives ``clk`` and ``pclk`` early by the
block's insertion delay, which the Liberty views carry in their clock arcs
and ``make top-clock-report`` gives for the final layout. In the SS session
of ``make handoff`` on the final layout of 2026-12-25 (log
``handoff_lib_slow.log``), a rising ``clk`` reached the top's registers
459.3 to 624.5 ps after the pin (the earliest is the core reset register,
which is clocked two levels up the tree on purpose) and a rising ``pclk``
465.7 to 484.9 ps after it. The constraints allow 35 ps of setup and 8 ps
of hold uncertainty on every clock.

Port budgets
------------

In ``func`` and ``bist`` the block uses what the table leaves of each
period, counted from the mean clock arrival at its registers. Every input is
sampled and every output driven by a register. The minimum delay is 0 on
every port, so hold at the chip's side of each port is the chip's to meet
with its own clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, max
     - Clock
   * - ``hreq_*``, ``dreq_*``, ``srsp_*`` in, ``*_credit`` out (west)
     - 470 ps
     - ``clk``
   * - ``res_credit``, ``snp_credit`` in, ``res_*``, ``snp_*`` out (east)
     - 590 ps
     - ``clk``
   * - APB inputs and outputs
     - 5,000 ps
     - ``pclk``
   * - ``scan_in`` in, ``scan_out`` out
     - 588 ps
     - ``clk`` (in ``shift``: 5,000 ps against ``scan_clk``)

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input, 10 fF
on each result and snoop output and 4 fF on every other output. ``rst_n``
and ``presetn`` enter two-flop synchronizers; their wires are bounded to one
period of their clock.

Resets and start-up
-------------------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous to
their clocks. ``rst_n`` low at one rising edge of ``clk`` or more resets the
whole core at the same edges; ``presetn`` resets the APB domain alone.
After a core reset the port logic sends its east credits no earlier than the
6th rising edge of ``clk`` after ``rst_n`` rises, software may run BIST
(``BIST_CTRL``), and then sets ``CTRL.enable``, after which the block returns
its west credits. The details, with each outcome, are in `Hake-SF
interface`, sections Resets of one domain, Credits and BIST.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - ``func``, ``bist``
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every register

There are 28 scan chains from ``scan_in[i]`` to ``scan_out[i]``: the top's
twelve on bits 11 to 0, then four of each slice, slice ``s`` on bits
``12+4s`` to ``15+4s``. On the final layout of 2026-12-25 the project's
chain flush (``scan_shift_sim`` in ``make -f flow/checks.mk check-all``)
shifted all 28 correctly, with 542 or 543 flip-flops on each of the top's
chains and 386 on each of the slices'. The scan flip-flop has only an
inverting output, so every link of a chain inverts. No lockup latch is used: every
flip-flop of a chain is on the ``scan_clk`` tree in ``shift``. Clock gates
take ``scan_en`` on their test enable, so every register is clocked in
``shift``. The hand-off has no test patterns.

BIST covers all 51 memories (48 way macros and the top's three register
files) and is run over APB (`Hake-SF interface`, section BIST).

Limits of the views
-------------------

- The memories are the kit's ``fakeram_256x64`` and ``fakeregfile`` macros.
  Their timing is a typical-only view, which the constraints derate by
  10 %, so every timing figure that crosses a memory is an estimate. The
  register files have no layout in the kit, and the GDS has empty cells in
  their place.
- The SPEF files are the flow's extraction. Sign-off extracts again at each
  corner; its figures are in the README.
- The Liberty views model the functional mode only.
- The SDC files count port budgets from the mean clock arrival at the
  block's registers through ``at_mean_arrival``, which they take from the
  sign-off tool's SDC helper (``source /opt/signoff/sdc.tcl``). A chip
  that reads them without that tool gives each budget's clock latency
  itself, from the Liberty view's clock arcs.
