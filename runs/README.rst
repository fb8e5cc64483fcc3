Runs
====

One row for each run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps of setup uncertainty; before the
clock tree they use ideal clocks. Hold, overflow and DRC stay empty until the
stage that measures them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 8 10 8 18

   * - run
     - stage reached
     - commit
     - WNS clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01a
     - placement
     - 90cd93b
     - +0.334
     - −15.81 (axil_clk)
     -
     -
     -
     - 1,103,052 µm², 53%
   * - r01b
     - placement
     - 4ffe931
     - +0.400
     - 0
     -
     -
     -
     - 1,103,052 µm², 53%
   * - r02
     - placement, LANES 3 to 5
     - 4ffe931
     - see record
     -
     -
     -
     -
     -
   * - r03
     - GDS, sign-off layout, timing and decks
     - e1af551
     - +0.846
     - 0
     - +0.087 (fast)
     - none short of tracks
     - 0
     - 1,128,414 µm², 54%

   * - r04
     - whole sign-off, both modes, every corner
     - e1af551 layout
     - +0.846
     - 0
     - +0.087 (fast)
     -
     - 0
     - 1,128,414 µm², 54%

   * - r05
     - ``make signoff`` from a clean checkout
     - 3400335
     - +0.846
     - 0
     - +0.087 (fast)
     -
     - 0
     - 1,128,414 µm², 54%
   * - r06
     - GDS and whole sign-off after the second review (record figures of r04)
     - 122e956
     - +0.869
     - 0
     - +0.065 (fast)
     - none
     - 0
     - 1,138,604 µm², 55%

   * - r07
     - ``make signoff`` from a clean checkout
     - b25e7ef
     - +0.869
     - 0
     - +0.065 (fast)
     - none
     - 0
     - 1,138,604 µm², 55%

   * - r08
     - ``make signoff`` with the outline goal, and the kit's extra DRC rules
     - 31b9fd2
     - +0.869
     - 0
     - +0.065 (fast)
     - none
     - 0
     - 1,138,604 µm², 55%

   * - r09
     - ``make signoff`` from a clean checkout
     - 1d08697
     - +0.869
     - 0
     - +0.065 (fast)
     - none
     - 0
     - 1,138,604 µm², 55%

   * - r10
     - ``signoff run --release`` on the build of r09, release 1.0
     - 1d08697
     - +0.869
     - 0
     - +0.065 (fast)
     - none
     - 0
     - 1,138,604 µm², 55%

   * - r11a
     - ECO stage on the routed 1.0 database: chain tracing stopped at 316 flops
     - 3345a10
     -
     -
     -
     -
     -
     -

   * - r11b
     - ECO stage: hold short on new paths (−0.159 ns fast), two nets at 9 loads
     - 3345a10
     - +0.698 (flow)
     - 0
     - −0.159 (fast, flow)
     - none
     - 0
     - 1,138,914 µm², 55%

   * - r11c
     - ECO stage, clean; sign-off's frozen check without its exceptions
     - 46b1268
     - +0.869
     - 0
     - +0.052 (fast)
     - none
     - 0
     - 1,139,030 µm², 55%

   * - r11
     - sign-off of the ECO's configuration with the patched bench, recorded
     - f6f8d61
     - +0.869
     - 0
     - +0.052 (fast)
     - none
     - 0
     - 1,139,030 µm², 55%

   * - r12
     - trial fill of the 1.1 GDS, the kit's density rules (``--only drc``)
     - fe69b8d
     -
     -
     -
     -
     - 0
     -

   * - r13
     - ``RELEASE=1 make signoff`` from a clean checkout: release 1.0 and the
       ECO's release run, release 1.1
     - 6ef6b60
     - +0.869
     - 0
     - +0.052 (fast)
     - none
     - 0
     - 1,139,030 µm², 55%

   * - r14
     - breakdown of the 1.1 layout by cell class and unit, workload power
     - 7773391
     - +0.869 (sign-off, r11)
     - 0
     - +0.052 (fast)
     -
     -
     - 1,139,030 µm², 55%

   * - r15a
     - finished layout of the 1.1 RTL with the 1.1 flow (flow figures)
     - 8525cf3
     - +0.454
     - 0
     - +0.101 (fast)
     - none
     - 0
     - 1,131,653 µm², 55%

   * - r15i
     - the same with shared ties, slack recovery and the shift hold stage
       (flow figures; r15b to r15j in the record)
     - c434ff7
     - +0.842
     - 0
     - +0.101 (fast)
     - none
     - 0
     - 1,118,595 µm², 54%

   * - r16a
     - the RTL of release 1.2 through the flow and sign-off (SIGNOFF FAIL: goals,
       record)
     - 7b5a721
     - +0.857
     - 0
     - +0.089 (fast)
     - none
     - 0
     - 1,084,292 µm², 52%

   * - r16c
     - drop-in floorplan and pins, SRAM clock chains (flow figures; r16b to
       r16g in the record)
     - 427f219
     - +0.641
     - 0
     - +0.100 (fast)
     - none
     - 0
     - 1,083,878 µm², 52%

   * - r17
     - sign-off of the layout of release 1.2 with ``--record``, own checks,
       the kit's extra DRC rules and the trial fill
     - 427f219
     - +1.093
     - 0
     - +0.107 (fast)
     - none
     - 0
     - 1,083,878 µm², 52%

   * - r18
     - ``make signoff`` from a clean checkout (SIGNOFF OPEN: the area and cell
       goals; own checks fail only on the open items)
     - a8063da
     - +1.093
     - 0
     - +0.107 (fast)
     - none
     - 0
     - 1,083,878 µm², 52%
   * - r19
     - fresh global route after the repair, wire RC fitted on the block; GDS
       and sign-off (SIGNOFF OPEN: the area and cell goals; RC correlation
       one path over)
     - d4ca36e
     - +0.981
     - 0
     - +0.101 (fast)
     - none
     - 0
     - 1,083,561 µm², 52%
   * - r20
     - ``make signoff`` from a clean checkout (SIGNOFF OPEN: the area and cell
       goals), and the release bars (SIGNOFF FAIL on the same two goals)
     - 600a5fe
     - +0.981
     - 0
     - +0.101 (fast)
     - none
     - 0
     - 1,083,561 µm², 52%
   * - r21a to r21e
     - gaps of the north row on the 1.2 netlist, at global and detailed route
       (layouts to ``5_route``, record only)
     - 7602987
     - -
     - -
     - -
     - -
     - -
     - -
   * - r21
     - release 1.3: the north row's gaps, GDS and sign-off with ``--record``
       (SIGNOFF OPEN: the area and cell goals), own checks, the kit's extra
       DRC rules and the trial fill
     - f5fd1ed
     - +0.987
     - 0
     - +0.099 (fast)
     - none
     - 0
     - 1,086,362 µm², 52%
   * - r22
     - ``make signoff`` from a clean checkout (SIGNOFF OPEN: the area and cell
       goals), and the release bars (SIGNOFF FAIL on the same two goals)
     - 8f8e3a2
     - +0.987
     - 0
     - +0.099 (fast)
     - none
     - 0
     - 1,086,362 µm², 52%
   * - r23
     - ``make signoff`` from a clean checkout of the final commit (SIGNOFF
       OPEN: the area and cell goals; all 26 own steps pass)
     - da4b2f4
     - +0.987
     - 0
     - +0.099 (fast)
     - none
     - 0
     - 1,086,362 µm², 52%
   * - r24a
     - routed; spares on the free clk branch, reset on a tie (review R53, R54)
     - 460db96
     - +0.704 (flow)
     - 0
     - +0.100 (fast, flow)
     - none
     - 0
     - 37 clusters, 750 spares
   * - r24b
     - routed, sign-off ``--only logic,timing,layout,decks``: 22 passed
     - 6fb338e
     - +1.027
     - 0
     - +0.094 (fast)
     - none
     - 0
     - 546,544 µm², 40,724 cells
   * - r24c
     - routed; spare flops on the root gates' branches, idle on placement
       estimates 3.14%
     - 6fb338e with the branches of 28242aa
     - +0.790 (flow)
     - 0
     - +0.100 (fast, flow)
     - none
     - 0
     - 35 clusters, 750 spares
   * - r24d
     - routed; centres searched in rings, 37 clusters
     - 28242aa
     - +0.192 (flow, ``scan_en``)
     - 0
     - +0.100 (fast, flow)
     - none
     - 0
     - 795 spares
   * - r24
     - release 1.4 layout, sign-off recorded (SIGNOFF OPEN: the area and cell
       goals)
     - 28242aa
     - +0.997
     - 0
     - +0.103 (fast)
     - none
     - 0
     - 547,684 µm², 40,626 cells
   * - r25a
     - metal-only ECO of the first F_ESCAPED form, stopped on timing
     - the stage before 1b031b4
     - −4.255 (flow)
     -
     -
     -
     -
     - 64 spare gates
   * - r25b
     - metal-only ECO of ``eco/f_escaped.patch``, to GDS
     - 1b031b4
     - +0.190 (flow, ``scan_en``)
     - 0
     - +0.098 (fast, flow)
     - none
     - 0
     - 49 spares, 113 nets
   * - r25c
     - ``eco/refused_flops.patch`` refused
     - 1b031b4
     -
     -
     -
     -
     -
     -
   * - r25
     - sign-off of r25b, ``--only logic,timing,layout,decks`` (SIGNOFF
       PARTIAL, 23 passed, base layers frozen)
     - fe01eed
     - +0.997
     - 0
     - +0.093 (fast)
     - none
     - 0
     - 547,684 µm², 40,626 cells
   * - r26
     - ``make signoff`` from a clean checkout of a25c63b (SIGNOFF OPEN: the
       area and cell goals; 28 own steps pass, the hand-off pin check fails
       on its own sum of per-layer gate areas)
     - a25c63b
     - +0.997
     - 0
     - +0.103 (fast)
     - none
     - 0
     - 547,684 µm², 40,626 cells
   * - r27
     - ``make signoff`` from a clean checkout with the check mended (SIGNOFF
       OPEN: the area and cell goals; all 29 steps pass)
     - 7af4461
     - +0.997
     - 0
     - +0.103 (fast)
     - none
     - 0
     - 547,684 µm², 40,626 cells
   * - r28a
     - synthesis of the 1.4 sources with the mended ``cr_lock`` assertion
       alone: the netlist is byte for byte 1.4's
     - 0e196d6
     -
     -
     -
     -
     -
     - 35,520 cells (synthesis)
   * - r28b
     - cone and mapping of the 1.5 patch without rebuilt endpoints: 70
       mapped gates, refused by the review's model of the stage (no layout)
     - 81c4006
     -
     -
     -
     -
     -
     -
   * - r28
     - release 1.5 by the metal-only stage on r24 (42 spares, 95 nets), whole
       sign-off: SIGNOFF OPEN on the area and cell goals, 29 passed
     - 0d456f8
     - +0.996
     - 0
     - +0.087 (fast)
     - none
     - 0
     - 547,684 µm², 40,626 cells
   * - r29
     - ``make signoff`` from a clean checkout: 1.4 and 1.5 rebuilt to the same
       DEFs, both SIGNOFF OPEN on the goals, 60 steps passed
     - 0d456f8
     - +0.996
     - 0
     - +0.087 (fast)
     - none
     - 0
     - 547,684 µm², 40,626 cells
   * - r30a
     - release 1.6 with the first two mends, new layout and whole sign-off:
       SIGNOFF FAIL on the goals (no pending rows yet) and the record alone
     - a9b721f and the first patch, not committed
     - +1.021
     - 0
     - +0.099 (fast)
     - none
     - 0
     - 547,773 µm², 40,859 cells
   * - r30b
     - release 1.6 with the four mends, new layout (the flow's own timing);
       the first whole sign-off failed the two new cases in gate runs,
       coverage and mutants, since the bench read the main cases folder
     - 9615121
     - +0.603 (flow)
     - 0
     - +0.100 (flow)
     - none
     - 
     - 
   * - r30
     - release 1.6, whole sign-off with ``--record``: SIGNOFF OPEN on the area
       and cell goals, 28 passed; every own check passes
     - fe063e7
     - +0.843
     - 0
     - +0.097 (fast)
     - none
     - 0
     - 549,466 µm², 40,942 cells
   * - r31
     - ``make signoff`` from a clean checkout: 1.6 rebuilt to the same DEF,
       SIGNOFF OPEN on the area and cell goals, 29 steps passed
     - 3795868
     - +0.843
     - 0
     - +0.097 (fast)
     - none
     - 0
     - 549,466 µm², 40,942 cells

Records: ``r01_trial_placement.rst`` (first placement of the full RTL, and the
constraint fault it showed), ``r02_lanes.rst`` (choice of ``LANES``),
``r03_layout.rst`` (clock tree, routing and finish, with sign-off's figures),
``r04_signoff.rst`` (whole sign-off runs and the own measurements, and r05,
the rebuild from a clean checkout), ``r06_review_fixes.rst`` (reset sampling,
the clock pin spread, the lock clear and the global router's reserve in the
macro row, with the RC correlation attempts, and r07, the rebuild from a clean
checkout), ``r08_closure.rst`` (the outline goal, the kit's extra DRC rules,
metal fill, and the ten worst setup and hold paths), ``handoff_views.rst``
(the hand-off views and how the chip reads them) and ``r09_release.rst`` (r09,
the rebuild from a clean checkout, and r10, release 1.0), ``r11_eco.rst`` (the
ECO of release 1.1), ``r12_trial_fill.rst`` (the trial fill and the kit's
density rules) and ``r13_release.rst`` (release 1.1 from a clean checkout),
``r14_breakdown.rst`` (where the area and power of 1.1 go), ``r15_flow.rst``
(layout settings for area on the 1.1 RTL), ``r16_recovery.rst`` (the RTL of
1.2 and its layout), ``r17_release.rst`` (sign-off of release 1.2),
``r18_clean.rst`` (release 1.2 from a clean checkout), ``r19_correlation.rst``
(the RC correlation of 1.2, and the layout and sign-off after it),
``r20_clean.rst`` (that layout from a clean checkout, and its release bars),
``r21_crossings.rst`` (the north row's gaps of release 1.3, its layout and
sign-off) and ``r22_clean.rst`` (release 1.3 from a clean checkout, its
release bars, and r23, the final commit from a clean checkout),
``r24_spares.rst`` (the spare cells and the layout of release 1.4),
``r25_eco_metal.rst`` (the trial of the metal-only ECO stage),
``r26_clean.rst`` (release 1.4 from a clean checkout) and
``r28_release_1_5.rst`` (release 1.5, its four-state fix, review, ECO,
sign-off and checks, and r29, both releases from a clean checkout) and
``r30_release_1_6.rst`` (release 1.6, its four mends, the review, the new
bench runs, the new layout, sign-off and checks) and ``r31_clean.rst``
(release 1.6 from a clean checkout, with its breakdown by class and unit).
The placement pictures
are ``r01_place.png`` and ``r06_place.png``, and the routed block is
``r08_routed.png`` (release 1.0), ``r11_routed.png`` (release 1.1),
``r17_routed.png`` and ``r19_routed.png`` (release 1.2 before and after run
r19) and ``r21_routed.png`` (release 1.3) and ``r24_routed.png`` (release
1.4), ``r28_routed.png`` (release 1.5) and ``r30_routed.png`` (release 1.6), with the spare map
``r24_spare_map.png``, the trial ECO ``r25_eco_metal.png`` and the nets of
the 1.5 ECO ``r28_eco_metal.png``. ``signoff.csv`` holds the figures of the last whole
sign-off run, which its record check compares.
