Runs
====

One row per run that decided something. Times and slacks at SS with 35 ps
setup uncertainty and 5 % derates (10 % on the typical-only SRAM views);
placement figures use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice, ``WAYS`` = 8
     - 9275696
     - ``hake_slice``
     - detailed placement
     - +74.7
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 12,982 core
     - `First synthesis and the choice of WAYS <size_choice.rst>`_
   * - slice, ``WAYS`` = 12
     - cb81ab6
     - ``hake_slice``
     - detailed placement
     - +50.1
     - 0
     - not run
     - not run
     - not run
     - 19,171 core
     - `First synthesis and the choice of WAYS <size_choice.rst>`_
   * - slice, route and whole run
     - 856c88d
     - ``hake_slice``
     - GDS, views, whole sign-off run
     - +33 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 19,171 core
     - `Slice clock tree, routing and first whole run <hake_slice_route.rst>`_
   * - top, placement
     - bcbdaba
     - ``hake_sf``
     - detailed placement on the 8-way slice stub; not converged on the
       12-way views
     - -636.8 (own macro check, stub)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - pending ``top_backend``, ``macro_slack_top``
   * - slice rebuilt on the ``cpl_next`` RTL, clean clone
     - 0aefde2
     - ``hake_slice``
     - GDS and views (``make -f flow/slice.mk slice-final slice-views``);
       whole sign-off run not repeated
     - +18.5 (flow's final report, SS)
     - 0
     - not recorded
     - 0
     - 0 (detailed route, 17 passes)
     - 19,171 core
     - this table; the first routing record still describes the flow
   * - top, placement on the rebuilt slice views
     - 0aefde2
     - ``hake_sf``
     - detailed placement
     - -276.8
     - -14,082 (place report)
     - not run
     - not run
     - not run
     - 361.3 x 272.4 um core
     - ``hake_sf_place_report.txt``; every macro and slice pin keeps at least
       82 ps, and the misses now lie inside the east strip, whose logic is
       spread along its 272 um height
   * - slice final pass and whole sign-off run
     - 20c438b (slice built at ade7dd1)
     - ``hake_slice``
     - GDS, views, whole sign-off run: ``SIGNOFF PASS``
     - +19.4 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 19,171 core
     - ``signoff.csv``
   * - top, east pins in the middle, 19.44 um east strip (trial B)
     - working tree before 70b1b80
     - ``hake_sf``
     - detailed placement
     - -1,313.6
     - -638,524
     - not run
     - not run
     - not run
     - 374.3 x 272.4 um core
     - `Top placement and clock tree <hake_sf_place.rst>`_
   * - top, the same with a 6.48 um east strip (trial C)
     - working tree before 70b1b80
     - ``hake_sf``
     - detailed placement
     - -317.2
     - -36,099
     - not run
     - not run
     - not run
     - 361.3 x 272.4 um core
     - `Top placement and clock tree <hake_sf_place.rst>`_
   * - top, registers held during placement (trial F)
     - working tree before 70b1b80
     - ``hake_sf``
     - detailed placement
     - -140.5
     - -28,411
     - not run
     - not run
     - not run
     - 376.4 x 272.4 um core
     - `Top placement and clock tree <hake_sf_place.rst>`_
   * - top, placement and clock tree
     - 70b1b80 (tree hooks of 20c438b)
     - ``hake_sf``
     - placement (+14.5, TNS 0), clock tree, global routing: 7 overflows at
       25 % layer adjustment (GRT-0116), none at 10 %
     - -132.8 (``func``, global routes)
     - -940 (``func``, global routes)
     - -20.0 (``func`` at FF, global routes)
     - 0 at 10 % (7 at 25 %)
     - not run
     - 376.4 x 272.4 um core
     - `Top placement and clock tree <hake_sf_place.rst>`_
   * - top, relay, test-input multicycle, slices balanced one by one
     - this record's commit
     - ``hake_sf``
     - global route after repair; detailed routing started
     - +8.5 (``func``, global routes)
     - 0
     - +8.5 (``func`` at FF, global routes)
     - 0
     - not run
     - 376.4 x 272.4 um core
     - `Top placement and clock tree <hake_sf_place.rst>`_

   * - top, detailed routing of the freeze build (two passes)
     - 4a9f8b7
     - ``hake_sf``
     - detailed routing stopped after two passes
     - +8.5 (``func``, global routes)
     - 0
     - +8.5 (``func`` at FF, global routes)
     - 0
     - 20,365 violations after the second pass (16,663 in the west region)
     - 376.4 x 272.4 um core
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, new grid, padded placement, lower layers held back
     - ff23357
     - ``hake_sf``
     - global route after repair; detailed routing started
     - -91.0 (``func``, global routes, one endpoint)
     - -91.3
     - +18.0 (``func`` at FF, global routes)
     - 0
     - 25,666 violations after the first pass (second pass stopped at 40 %)
     - 376.4 x 272.4 um core
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, converging global placement (trial final150)
     - 6ab5c6b
     - ``hake_sf``
     - detailed placement, clock tree, first global routing
     - +26.3 (placed), +0.6 (after the tree)
     - 0
     - +19.8 (``func`` at FF, after the tree)
     - 0 (806,997 um of wire)
     - not run
     - 376.4 x 272.4 um core
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, converging placement through repair and detailed routing
     - 6ab5c6b (RTL of 4a9f8b7)
     - ``hake_sf``
     - GDS; whole sign-off run not finished (the machine and the build were
       lost while it ran)
     - +1.5 (``func``, global routes after repair); own macro check on the
       extracted routing -55.5 (``u_slice_3/bist_fail[10]``)
     - not recorded
     - +20.0 (``func`` at FF, global routes after repair)
     - 0 (806,997 um of wire)
     - 0 after the sixth detailed-routing pass (21,948 after the first)
     - 376.4 x 272.4 um core; 100,519 um2 of cells with fill
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top remade, margin in the repair after global routing, detailed routing, post-route swaps, first whole run
     - 453fab1 flow, repair stage of b0a2924 (RTL of 4a9f8b7); the repair again at 1c715ee for the recheck
     - ``hake_sf``
     - GDS; whole sign-off run FAIL (23 passed; routing, drc, lvs, slack, clocks, electrical failed)
     - +0.8 (``func`` at SS, whole run, extracted); every side of a macro or slice at least 72.6 (own check)
     - 0 (setup, every mode and corner)
     - -17.7 (``func`` at FF, 5 endpoints, -36.7 in all), -419.1 (``shift`` at SS, 26 endpoints)
     - 0 (791,960 um global; 696,693 um routed)
     - 0 after the eighth detailed-routing pass (21,561 after the first); sign-off's DRC failed on the database whose patches the repair had dropped
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, route ECO (APB tree delay, clock leaf splits, slew and hold repair, full global route), detailed routing, finish and whole run
     - 6f91b99 (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - GDS; whole sign-off run OPEN (26 passed; slack, clocks, electrical open)
     - +5.4 (``func`` at SS, whole run, extracted); every side of a macro or slice at least 73.2 (own check); flat timing -72.3 into ``u_slice_3``
     - 0 (setup, every mode and corner)
     - +8.3 (``func`` at FF); -4.8 (``shift`` at TT, 8 endpoints), -4.7 (``shift`` at FF, 40 endpoints)
     - 0 (804,324 um global; 704,611 um routed)
     - 0 after the sixth detailed-routing pass (23,200 after the first); sign-off's DRC passes
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - both levels rebuilt from clean; top ECO on the global routes, one detailed routing, finish and whole run
     - a01fd15 (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - GDS; whole sign-off run OPEN (slack, electrical, routing open; clocks now pass)
     - +10.0 (``func`` at SS, whole run, extracted); every side of a macro or slice at least 68.8 (own check); flat timing +10.0
     - 0 (setup, every mode and corner)
     - -13.0 (``func`` at FF, 5 endpoints), -32.8 (``shift`` at FF, 41 endpoints)
     - 0 (global routes of the ECO; 714,233 um routed)
     - 1 after the last detailed-routing pass (25,386 after the first); sign-off's DRC passes, its routing check counts the 1
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, repair on the routed database with wide wires on every layer
     - working tree of 5305ab4, before its last change (RTL of 4a9f8b7)
     - ``hake_sf``
     - detailed routing, stopped after its seventh pass (1 h 52 min)
     - +40.0 (``func`` at SS, estimate of the new global routes)
     - not run
     - +2.6 (``func``, estimate)
     - 0
     - 45 after passes 5 and 6 (24,589 after the first), stopped
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, repair on the routed database (hold in both modes, repeaters, wide M6 and M7 wires), detailed routing, finish and whole run
     - 5305ab4 (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - GDS; whole sign-off run OPEN after the pending rows were updated (slack, electrical, drc, clocks open; routing passes)
     - +15.2 (``func`` at SS, whole run, extracted); every side of a macro or slice at least 90.8 (own check); flat timing +15.2
     - 0 (setup, every mode and corner)
     - +5.6 (``func`` at FF); -1.3 (``shift`` at FF, 1 endpoint); flat timing +5.6
     - 0 (822,747 um global; 718,869 um routed)
     - 0 after the eighth detailed-routing pass (24,167 after the first); sign-off's DRC: 30 M6.W.3 at the wide M6 wires
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, second form of the repair (strongest buffer across the slices, strips closed below M6 over the whole slice width), detailed routing
     - bfac2f4 (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - detailed routing, stopped after its eighth pass (1 h 46 min)
     - +37.2 (``func`` at SS, estimate of the new global routes)
     - not run
     - +12.2 (``func``, estimate)
     - 0 (823,378 um global)
     - 31 after pass 7 (23,695 after the first); 44 of the 45 markers of pass 5 at the south scan pins under the strips, stopped
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, second form with the strips clear of the edge pins, detailed routing, finish and whole run
     - 95f9a5d (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - GDS; whole sign-off run FAIL on the stale drc row alone (slack, clocks, electrical open)
     - +39.6 (``func`` at SS, estimate); flat timing +13.6
     - 0 (setup)
     - +12.3 (``func``, estimate); -5.2 (``shift`` at FF, 1 endpoint, sign-off); flat -4.4 (``func`` at FF)
     - 0 (819,903 um global; 716,363 um routed)
     - 0 after the sixth detailed-routing pass (23,892 after the first); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, last repair on the routed database (two clock delay buffers out, six drivers, four hold buffers), detailed routing, finish and whole run
     - be3f760 (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - GDS; whole sign-off run FAIL on one clock pin at 60.9 ps (clocks), electrical open (one pin at 320.7 ps); 27 passed, slack and port skew among them
     - +17.3 (``func`` at SS, sign-off); flat timing +17.3
     - 0 (setup)
     - +9.9 (FF, every mode, sign-off); flat +9.9
     - 0 (716,340 um routed)
     - 0 after the sixth detailed-routing pass (24,061 after the first); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - top, last repair's second round (clock pins and the clock port's buffer as well), detailed routing, finish and whole run
     - 85252fb (RTL of 4a9f8b7, slices' checks of 1b3f2bc)
     - ``hake_sf``
     - GDS; whole sign-off run PASS (29 passed)
     - +19.5 (``func`` at SS, sign-off); flat timing +19.4
     - 0 (setup)
     - +9.8 (FF, every mode, sign-off); flat +9.8
     - 0 (716,263 um routed)
     - 0 after the eighth detailed-routing pass (23,963 after the first); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - slice rebuilt from clean, whole run
     - 1282e3f (slice files as at 939305d)
     - ``hake_slice``
     - GDS, views, whole sign-off run PASS (27 passed)
     - +19.4 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 19,171 core
     - `Top routing and power grid <hake_sf_route.rst>`_
   * - slice rebuilt from an empty build folder, whole run
     - 8c49a3a (slice files), run of 2026-12-24
     - ``hake_slice``
     - GDS, views, whole sign-off run PASS (28 passed, outline goal included)
     - +19.4 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 19,171 core; 19,775.6 um2 outline
     - `Top closure with one detailed routing <hake_sf_closure.rst>`_
   * - top, first build with one detailed routing and one ECO, whole run
     - bb3ae16, run of 2026-12-24
     - ``hake_sf``
     - GDS; whole sign-off run FAIL (28 passed; electrical: one pin at 341.7 ps)
     - +9.8 (``func`` at SS, sign-off); flat timing +9.8
     - 0 (setup)
     - +8.8 (FF, every mode, sign-off); flat +8.8
     - 0 (791,960 um global)
     - 0 after the eighth pass of the one routing (24,852 after the first) and the ninth of the ECO's (5,957); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top closure with one detailed routing <hake_sf_closure.rst>`_
   * - top, first build after the ECO's second run (inverter swap), whole run
     - bb3ae16 flow, ECO of c946b83, run of 2026-12-24
     - ``hake_sf``
     - GDS; whole sign-off run PASS (29 passed)
     - +9.9 (``func`` at SS, sign-off); flat timing +9.9
     - 0 (setup)
     - +8.8 (FF, every mode, sign-off); flat +8.8
     - 0 (791,960 um global)
     - 0 after the seventh pass of the ECO's routing (5,929 after the first); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Top closure with one detailed routing <hake_sf_closure.rst>`_
   * - top, first build of the core reset repairs, global routes (machine stopped during detailed routing)
     - 738d11a, run of 2026-12-24
     - ``hake_sf``
     - global routes repaired twice, detailed routing cut off
     - -186.8, then -5.5 after the two flow fixes of 7ee3a55 (estimate, SS)
     - not kept
     - +15.9 ``func``, +25.0 ``shift`` (estimate, FF)
     - 0
     - not reached
     - 376.4 x 272.4 um core
     - `Core reset repair and the untimed paths <hake_sf_reset_build.rst>`_
   * - slice, second build of the core reset repairs (make signoff), whole run
     - 7ee3a55, run of 2026-12-24
     - ``hake_slice``
     - GDS, views, whole sign-off run PASS (29 passed)
     - +19.4 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 19,171 core; 19,775.6 um2 outline
     - `Core reset repair and the untimed paths <hake_sf_reset_build.rst>`_
   * - top, second build of the core reset repairs (make signoff), whole run
     - 7ee3a55, run of 2026-12-24 and 25
     - ``hake_sf``
     - GDS; whole sign-off run FAIL (28 passed; electrical: one pin at 323.2 ps; record: figures of the earlier layout)
     - +2.7 (``func`` at SS, sign-off); flat timing +2.7
     - 0 (setup)
     - +9.4 (``shift`` at SS, sign-off), +11.7 at FF; flat +11.7 at FF
     - 0 (global)
     - 0 after the ninth pass of the one routing (25,233 after the first) and the sixth of the ECO's (3,892 after the first); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Core reset repair and the untimed paths <hake_sf_reset_build.rst>`_
   * - top, second ECO round on that build (make top-eco-final), whole run
     - c425788 (flow), on the build of 7ee3a55; run of 2026-12-25
     - ``hake_sf``
     - GDS; whole sign-off run PASS (30 passed); its finish was then run again (next row)
     - +2.7 (``func`` at SS, sign-off); flat timing +2.7
     - 0 (setup)
     - +9.4 (``shift`` at SS, sign-off), +11.7 at FF; flat +11.7 at FF
     - 0 (global)
     - 0 after the fourth pass of the round's routing (408 after the first); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Core reset repair and the untimed paths <hake_sf_reset_build.rst>`_
   * - top, final layout: the second round's finish again with the flow's setup margins, whole run
     - 7144bb7 (flow), on the build of 7ee3a55; run of 2026-12-25
     - ``hake_sf``
     - GDS; whole sign-off run PASS (30 passed)
     - +31.6 (``func`` at SS, sign-off); flat timing +19.4 (inside a slice)
     - 0 (setup)
     - +9.3 (``shift`` at SS, sign-off), +11.7 at FF; flat +11.7 at FF
     - 0 (global)
     - no routing change (43 threshold voltage swaps); sign-off's DRC clean
     - 376.4 x 272.4 um core; 105,374 um2 die
     - `Core reset repair and the untimed paths <hake_sf_reset_build.rst>`_
