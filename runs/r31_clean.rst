r31: release 1.6 from a clean checkout
======================================

``make signoff`` in a fresh clone of commit 3795868, with an empty build
folder, built release 1.6 from the main sources and the two patches, ran
sign-off on it and every own check of ``scripts/signoff.sh``. Its DEF is byte
for byte that of run r30 (sha256 begins ``8995b7c579e37d6d``). The run took 104
minutes on this machine. For its first 25 minutes the idle-power step and
the breakdown ran beside it, on a build of the same layout in another
folder, with the figures given below.

All 29 steps passed. Sign-off: ``SIGNOFF OPEN siaya_cr-1-6 (not signed off):
28 passed; open: goals``, with the record check's 19 figures within their
bounds, as in run r30. The open items are the area and cell goals of
``tb/pending``. After the run the build folder held ``release_1_6``,
``signoff``, ``signoff_steps`` and ``eco_spare_map_selftest`` alone: no step
wrote to the main flow's ``build/tech`` or ``build/pnr``.

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - step
     - time
     - result
   * - build (patched copy, synthesis to GDS and hand-off views)
     - 197 s
     - pass, ``HANDOFF PASS: 15 views``
   * - signoff
     - 3,115 s
     - ``SIGNOFF OPEN``, 28 passed; setup +0.843 ns, hold +0.097 ns,
       ``power_mw`` 31.60, mutants 90% and 80% with the four known
       survivors, coverage 99.5% of lines and 99.1% of branches
   * - equiv-release, its self-test
     - 122 s, 196 s
     - pass: 14 of 25 files unchanged, ``cr_lock``, ``cr_pkg`` and
       ``est_capture`` proved again; four broken copies refused
   * - cells, equivalence, floorplan, reset paths, clocks, scan shift, reset X
     - 77 s in all
     - pass; 2,981 scan flops in 8 chains of 372 and 373; clock skew 0.255 ns
       and insertion 1.679 ns at the slow corner
   * - bench-sim
     - 12 s
     - pass
   * - rc-correlation
     - 306 s
     - mean −0.05%, mean absolute 0.61%, worst −5.40%, no path over 10%
   * - gap-crossings, its self-test
     - 27 s
     - no net routed globally more than 200 µm longer than in detail; the
       lengthened copy refused
   * - spare-reach, its self-test, eco-spare-map-selftest
     - 34 s
     - pass: 14 kinds, 795 spares, worst 277.3 µm (``tielo``); 11 bad inputs
       and the wrong mappings refused
   * - stage-margins
     - 52 s
     - none of 7,431 endpoints fails; +0.670 ns after extraction (kit
       Liberty)
   * - worst-paths, pictures
     - 9 s
     - pass
   * - handoff-check, lib-arcs, handoff-selftest, lef-pins, its self-test
     - 190 s
     - pass; 328 of 328 pin and strap shapes of 1.1
   * - idle-power
     - 1,839 s
     - pass: idle 3.05% of the workload (limit 15%), the workload 37.342 mW
       (own goal 38.284 mW)
   * - breakdown
     - 57 s
     - pass; the table below

Breakdown of release 1.6
------------------------

Standard cells of the final layout by class, with their power at the
workload (typical corner, activity of the idle-power step's run, parasitics
of the stage-margin step's nominal extraction), as ``make
release-1-6-breakdown`` printed it in this run:

.. code-block:: text

   class                       cells    area_um2  power_mW  power_%
   clock tree                    641       10360     4.997     13.4
   clock gates                    76        2344     0.114      0.3
   flops                        2981      189447    14.662     39.3
   lockup latches                  1          29     0.008      0.0
   tie cells                     299        2170     0.000      0.0
   delay cells                   533        8399     0.182      0.5
   hold buffers                  572        4180     0.186      0.5
   placement rebuffers          2845       19757     1.460      3.9
   repair buffers               1254       10710     1.521      4.1
   repair logic                  674        6599     0.098      0.3
   logic                       31066      295470    14.113     37.8
   standard cells              40942      549466    37.342    100.0
   SRAM macros                     6      552112    11.264

By unit, the four lanes take 41,022 to 41,546 µm² each, the FFT 79,750 µm²
and the accumulator 45,727 µm²; the cells that the layout inserted (tree,
buffers, hold cells and the 795 spares) take 67,762 µm² and 8.878 mW. The
worst setup slack of a unit at the slow corner is lane 3's, +0.670 ns, the
stage-margin step's final worst endpoint.

CI
--

``.ci/run`` of commit 3795868 in a fresh clone with an empty home folder,
alone on the machine after the rebuild, passed its 13 steps in 46.3
minutes; the function step (lock, design, bench, mutants and coverage of the
1.6 copy) took 2,481 s, and the other twelve 291 s together.

Not run
-------

- The kit's extra DRC rules and a trial fill on the 1.6 GDS, and a
  metal-only ECO on the 1.6 database.
