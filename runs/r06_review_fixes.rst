r06: layout and sign-off after the second review
================================================

A second review of the plan found three faults (design_review.rst, R13 to R15):
asynchronous reset assertion, no budget between the two clock pins, and a lock
flag that carried from one pass into the next. The RTL (commits 922105e and
cf7783c), the constraints (6dba6b8, 846ca22) and the bench (123b2d2, c26da99)
changed, and the block was laid out again from synthesis with the same outline.
Every figure below is from the layout of commit 122e956, built with
``make synth finish gds`` at four threads, and from ``signoff run`` on it.

Reset assertion
---------------

``make reset-paths`` traces the placed netlist in functional mode. On the
placed netlist of run r04 it failed::

   FAIL axil_rst_n reaches clear pin u_pair_axil_reset_sync.stage1$_DFF_PN0_/RESET_B
   FAIL axil_rst_n reaches clear pin u_axil_reset_sync.stage2$_DFF_PN0_/RESET_B
   RESET PATHS FAIL: 14 findings in build/pnr/2_place.v

With every reset sampled in each clock, both ports reach only the first stages
of their two synchronizers::

   rst_n reaches only u_core_reset_sync.stage1$_DFF_P_/D and u_pair_axil_reset_sync.stage1$_DFF_P_/D
   axil_rst_n reaches only u_axil_reset_sync.stage1$_DFF_P_/D and u_pair_core_reset_sync.stage1$_DFF_P_/D
   RESET PATHS PASS: build/pnr/final.v

Clock pin spread
----------------

At run r04 the worst hold slack between the clocks was +0.17 ns at the fast
corner (``clk`` to ``axil_clk``, into ``s_axil_rdata``), which a delay of
0.2 ns on ``axil_clk`` at the top breaks. With 0.3 ns added to the uncertainty
between the clocks, the flow repaired those paths, and they now hold by
+0.13 ns (``clk`` to ``axil_clk``) and +0.14 ns (``axil_clk`` to ``clk``) on
top of the 0.35 ns of hold uncertainty, at the fast corner with sign-off's
extraction.

The first timing run then failed in shift::

   fail hold/shift/fast_1p32V_m40C: -0.28608 ns (at least 0), rst_n to u_pair_axil_reset_sync.stage1$_DFF_P_/D

The pair synchronizer now samples ``rst_n`` in its D pin, and shift timed that
port against the 0.35 ns between the clocks. In shift the first stages take
their scan input, so ``constraints/shift.sdc`` has no hold check on those D
pins, with that reason. Nothing else was excepted.

Outline
-------

The outline is derived from the cell area, and the new RTL's 220 more cells
grew it to 1,766.40 × 1,179.36 µm. It was fixed at RTL freeze, so the floorplan
now takes the frozen core of 1,764.00 × 1,175.58 µm and prints the derived one
beside it. Utilization is 52.16%.

RC correlation
--------------

``make rc-correlation`` on the first layout failed::

   delay error of the estimate: mean +0.98% (limit 3%), mean absolute 1.14%, worst +24.63% (limit 10%)
    +24.63%     5.658     4.540     1.917     3.017  u_est.u_ctrl.gap_left[6]$_DFFE_PP0P_/D (from u_track.valid[0]$_DFF_PP0_/Q)
   CHECK FAIL: mean error +0.98%, 4 paths over 10%

All four paths run through one net, driven by an ``sg13g2_inv_1`` from the
tracking band to the estimator: 0.230 pF on the global route against 0.077 pF
extracted, 1.04 ns of stage delay against 0.40 ns. Its global route ran 2.15 mm,
out to the east edge of the die and back, while the detailed route took 0.6 mm
straight through the gap between ``u_cap1`` and ``u_bank1``. Every opening of
the north macro row carried 10 nets on Metal2 and 11 to 13 on Metal4 in each
7.2 µm gcell, which is the whole capacity left after the reserve for pin
access (30% of Metal2, 10% of Metal4). 131 nets had a global route longer than
1.5 times their bounding box plus 300 µm (94 in run r04).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - attempt
     - mean
     - worst
     - paths over 10%
   * - first layout
     - +0.98%
     - +24.63%
     - 4
   * - region cut of 0 on Metal2 and Metal4 in the gaps
     - not run
     - not run
     - global route stopped, 15 tracks over
   * - 1.0 ns transition limit in the constraints
     - +1.61%
     - +15.31%
     - 36
   * - no reserve on Metal2 and Metal4 in the north row's band
     - +0.32%
     - −8.87%
     - 0

The region command only cuts capacity (a share of 0 left 2 tracks a gcell), so
the first attempt made the gaps worse. The transition limit shortened the weak
stages but added buffer chains across the same gaps, whose nets took the same
detours. The band of the north row holds no cells, so the reserve for pin
access has no use there. The flow now keeps the reserve over the cell rows
with a region cut, and leaves Metal2 and Metal4 whole across the band. Global
routing ends with no overflow, the detailed route stays clean in 13 s, and
the worst path of the correlation is a port path estimated 8.87% fast.

Stage margins hold: of 8,066 endpoints, none that met a stage's margin fails
after extraction.

Sign-off
--------

The whole command passed every check except ``record``, which still compared
the figures of run r04::

   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   FAIL  record       16 of 19 items passed
         fail excepted_endpoints: 20, recorded as 36 (within 0.02)
         fail exceptions: 8, recorded as 7 (within 0.02)
         fail power_mw: 35.777, recorded as 34.959 (within 0.699)
   SIGNOFF FAIL siaya_cr (not signed off): 29 passed; failed: record

``runs/signoff.csv`` now holds the figures of this run, and the rebuild from a
clean checkout (run r07) is judged against them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - r04
     - r06
     - limit
   * - setup slack, slow corner, extracted
     - +0.846 ns
     - +0.869 ns
     - ≥ 0
   * - hold slack, fast corner
     - +0.087 ns
     - +0.065 ns
     - ≥ 0
   * - worst hold between the clocks, fast corner
     - +0.17 ns at 0.05 ns
     - +0.13 ns at 0.35 ns
     - ≥ 0
   * - synthesized cells
     - 36,905
     - 37,126
     -
   * - static IR drop, VDD / VSS
     - 0.048%
     - 0.097% / 0.062%
     - 3%
   * - power at the workload, typical corner
     - 34.96 mW
     - 35.78 mW
     -
   * - idle standard-cell power
     - 6.92%
     - 7.03%
     - 15%
   * - RC correlation, mean / worst
     - +0.86% / +5.54%
     - +0.32% / −8.87%
     - 3% / 10%
   * - mutants, all / control
     - 90% / 70%
     - 90% / 70%
     - 85% / 70%

The idle power figure is from ``make idle-power`` on this layout. The kit's
extra DRC rules and the density rules were not run, as in r04.

r07: rebuild from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit b25e7ef rebuilt the layout byte for
byte (``5_route.odb`` and ``final.def`` equal to those of r06) and ran the
command and the own checks, in 56 minutes::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS siaya_cr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  reset-paths (8 s)
   PASS  rc-correlation (307 s)
   PASS  stage-margins (56 s)
   PASS  idle-power (1428 s)
   13 passed, 0 failed

The lock check has no locked copy to compare outside the working checkout and
was not applicable there; it passed in r06. The idle figure is 7.03% of the
workload again.

