r04: whole sign-off of the routed block
=======================================

The layout of r03 (``final.def`` and ``final.gds``, RTL of commit 3c04bf2) went
through the whole sign-off command in both modes at the slow, typical and fast
corners, with parasitics extracted by the command itself and the workload's
activity for power and IR drop.

First run
---------

28 checks passed and one failed::

   FAIL  structure    6 of 7 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
         s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]

The register interface ignores bits 1:0 of both addresses by specification
(interface.rst, "Register map"), so synthesis leaves them unread. They are now
listed with that reason in ``signoff/siaya_cr.toml``.

Second run
----------

The same layout, with the list above::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 694 of 11394 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS siaya_cr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit
   * - setup slack, slow corner, extracted, 5% OCV
     - +0.846 ns
     - ≥ 0
   * - hold slack, worst corner (fast)
     - +0.087 ns
     - ≥ 0
   * - clock skew / latency (sign-off's measure)
     - 0.135 ns / 1.506 ns
     -
   * - static IR drop, each rail
     - 0.048% (0.57 mV)
     - 3%
   * - power at the workload, typical corner
     - 34.96 mW (macros 5.14 mW)
     -
   * - placed cells, utilization
     - 42,008, 54.4%
     -
   * - router violations, DRC markers
     - 0, 0
     - 0
   * - symbol rate, spectrum period
     - 480.02 Msym/s, 2,960 cycles
     - ≥ 480, ≤ 3,000

The IR figure feeds each rail over all of its TopMetal1 pins with ideal
supplies, as sign-off does for a block; the chip's own drop comes on top. The
kit's extra DRC rules and the density rules were not run.

Own measurements on the same layout
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - check
     - result
     - limit
   * - skew / insertion, clk, slow / typ / fast (``make clock-report``)
     - 0.252 / 1.501, 0.157 / 0.968, 0.114 / 0.655 ns
     - 0.6 / 2.7 ns
   * - skew / insertion, axil_clk, slow / typ / fast
     - 0.063 / 1.594, 0.042 / 1.013, 0.026 / 0.694 ns
     - 0.6 / 2.7 ns
   * - RC correlation, 500 worst setup paths (``make rc-correlation``)
     - mean +0.86%, worst +5.54%
     - 3%, 10%
   * - stage margins (``make stage-margins``)
     - no endpoint that met a stage's margin fails after extraction (8,025 endpoints)
     - none
   * - idle standard-cell power (``make idle-power``)
     - 6.92%: 2.87 mW idle against 41.42 mW in the workload
     - 15%

Idle power
----------

The first power run failed the testbench's estimator checks at gate level while
sign-off's own gate-level simulation passed them on the same netlist. The power
harness renames every net of its netlist copy to short names, and it renamed
single-net connections but not the bus connections of the six macros, which
the simulator then created as new undriven nets. With bus connections renamed,
and an unknown net now stopping the script, both runs pass and every pin is
annotated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - standard cells, typical corner, nominal extraction
     - workload (mW)
     - idle (mW)
   * - clock
     - 5.86
     - 1.19
   * - sequential
     - 18.41
     - 1.67
   * - combinational
     - 17.14
     - 0.00
   * - total
     - 41.42
     - 2.87

The ratio is 6.92%, within the plan's estimate of 8 to 10%. Macros (11.26 mW in
the workload) are left out, as the limit is on standard cells. Glitches are not
counted, because the activity comes from a simulation without cell delays.

Own checks seen to fail
-----------------------

Each of the project's own checks was run once on a bad input and failed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - bad input and result
   * - cell lists
     - ``tests/cases/outside_cell``: exit 1 (``make check-cells-selftest``)
   * - floorplan and scan targets
     - ``u_bank0`` turned to R0 in a copy of the placed database: 3 misses, exit 1
   * - clock report
     - a skew limit of 0.1 ns: 8 misses, exit 1 (``make clock-report-selftest``)
   * - scan shift
     - copies with two links swapped, one SCD tied low and one SCE tied low: each rejected (``make scan-shift-selftest``)
   * - reset X check
     - a copy whose ``s_axil_bvalid`` flop lost its reset: output named, exit 1 (``make xcheck-selftest``)
   * - idle power
     - the same run with the idle and workload windows swapped: 1,446%, exit 1 (``make idle-power-selftest``)
   * - RC correlation
     - capacitance times 1.4 in a copy of the set-up: mean +7.22%, 90 paths over 10%, exit 1
   * - stage margins
     - the clock tightened to 6.333 ns: 27 endpoints met a stage's margin and failed at the end, exit 1

r05: rebuild from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 3400335 rebuilt the technology
set-up, synthesis and every layout stage to GDS and the hand-off views (166 s),
then ran the sign-off command (1,263 s) and the own checks. The sign-off
command's record check found every figure equal to ``runs/signoff.csv``, so the
layout of r04 was reproduced::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS siaya_cr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working
folder, where the locked limits cannot be compared; it passes in the working
folder and in CI.

The own checks in the same run::

   PASS  cells, cells-selftest, floorplan, clocks, scan-shift, reset-x,
         rc-correlation (257 s), stage-margins (70 s), idle-power
   POWER PASS: idle standard-cell power is 6.92% of the workload
   11 passed, 0 failed
