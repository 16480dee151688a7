First synthesis and the choice of WAYS
======================================

The plan sized a slice at about 22,000 cells with eight ways and the whole
block at about 104,000 cells, and allowed ``WAYS`` from 6 to 12. We counted
cells at the first synthesis of the slice (ORFS synthesis at ``CORNER = WC``,
RVT and LVT, ``make slice-synth``) and of the top's own logic (Yosys with the
slices as black boxes), then placed the slice at the chosen value.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``hake_slice``, ``WAYS`` = 8
     - 8,066 (8 macros)
     - 1,244
     - 6,657 (macros 5,618)
   * - ``hake_slice``, ``WAYS`` = 12
     - 11,970 (12 macros)
     - 1,544
     - 9,920 (macros 8,427)
   * - ``hake_sf`` own logic
     - 28,835
     - 6,467
     - not recorded

A slice comes to about half the plan's estimate. The per-way logic is a
SEC-DED decoder, a tag compare and a collar (about 1,000 cells), so the
estimate's 22,000 cannot be reached inside the allowed range, and we added no
logic to reach it. The top's own logic is larger than planned, mostly the
match table's compare of both queue registers with 32 entries and the four
completion writes into them.

.. list-table:: Totals
   :header-rows: 1

   * - ``WAYS``
     - Slice
     - Block (4 slices and the top)
     - Macros
     - Lines tracked
   * - 8
     - 8,066
     - 61,099
     - 35
     - 8,192
   * - 12
     - 11,970
     - 76,715
     - 51
     - 12,288

Twelve ways come nearest to both the slice and the block size, so ``WAYS`` is
12 (``hake_pkg::WAYS``). The macro count rises from 35 to 51, which BIST
tests in parallel in the same 2,826 cycles. The slice outline was re-derived
for 53 % at the start: two rows of three pairs with 14.8 um pin channels give a
core of 149.8 x 128.0 um.

.. list-table:: Placed slice (``make slice-place-report``, SS, placement parasitics, ideal clock)
   :header-rows: 1

   * - ``WAYS``
     - Standard cells
     - Utilization
     - WNS (ps)
     - TNS
     - Worst macro path (ps)
   * - 8
     - 8,366 and 1,692 taps
     - 53.5 %
     - +74.7
     - 0
     - +193.3
   * - 12
     - 12,570 and 2,618 taps
     - 54.0 %
     - +50.1
     - 0
     - +160.8

At twelve ways the worst path is a ``bist_fail`` register to its output pin
against the 820 ps output budget (+50.1 ps), and the worst path between
registers, from a way's E register through the C stage into the update
register, has +155.7 ps. SLVT is not used. The
excerpt of the placed report is in ``hake_slice_place_report.txt`` and the
picture in ``img/hake_slice_place.png``.
