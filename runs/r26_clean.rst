r26: release 1.4 from a clean checkout
======================================

``make signoff`` in a fresh clone of commit a25c63b, with an empty build
folder, rebuilt release 1.4 from the RTL and ran sign-off and every own check
on it. Its DEF is byte for byte that of run r24.

The run took 96 minutes and ended with 28 steps passed and one failed,
``handoff-check``. Sign-off: ``SIGNOFF OPEN siaya_cr (not signed off): 29
passed; open: goals``,
with the record check's 19 figures within their bounds. The open items are
the area and cell goals of ``tb/pending``.

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - step
     - time
     - result
   * - build (synthesis to GDS and hand-off views)
     - 152 s
     - pass
   * - signoff
     - 1,001 s
     - ``SIGNOFF OPEN``, 29 passed
   * - lockstep
     - 1,803 s
     - pass
   * - equiv-release, its self-test
     - 252 s, 63 s
     - all 20 proofs, four broken copies refused
   * - cells, equivalence, floorplan, reset paths, clocks, scan shift, reset X
     - 40 s in all
     - pass; clock skew 0.245 ns and insertion 1.616 ns at the slow corner
   * - rc-correlation
     - 159 s
     - mean −0.24%, mean absolute 0.69%, worst −4.43%, no path over 10%
   * - gap-crossings, its self-test
     - 13 s
     - 2 nets routed globally more than 200 µm longer than in detail
       (``u_est._0127_``, ``net8672``), none on the 500 worst paths
   * - spare-reach, its self-test, eco-spare-map-selftest
     - 17 s
     - pass: worst 277.3 µm (``tielo``), 11 bad inputs and 3 bad mappings
       refused
   * - stage-margins
     - 26 s
     - none of 7,380 endpoints fails; +0.749 ns after extraction (kit
       Liberty)
   * - handoff-check
     - 65 s
     - **fail**: the pin check summed the per-layer gate areas of ``clk``
       (0.213 µm² on Metal4, 0.611 µm² on Metal5) to 0.824 µm² against the
       net's 0.611 µm²
   * - lib-arcs, handoff-selftest, lef-pins, its self-test
     - 31 s
     - pass; 328 of 328 pin and strap shapes of 1.1
   * - idle-power
     - 2,115 s
     - pass: idle 3.19% of the workload (limit 15%), the workload 38.146 mW
       (own goal 38.284 mW)
   * - breakdown
     - 45 s
     - pass: the 795 spares draw 0.425 mW of the workload, nearly all in the
       clock pins of the 86 flops

The 1.4 LEF gives ``clk`` two gate areas, one a layer, since the net reaches
the root gate on Metal4 and the tree's first buffer on Metal5. Each value
counts what the pin reaches up to its layer, so the top layer's is the whole
net's. Commit 7af4461 reads it so, and its self-test still rejects a doubled
gate area. ``make handoff-check`` with that commit passes all 7 checks on the
same views; run r27 is the rebuild of that commit.

Release bars and decks
----------------------

- ``signoff run --release`` on the layout of r24: ``SIGNOFF FAIL siaya_cr
  (not signed off): 29 passed; failed: goals``, the area and cell goals only.
- The kit's extra DRC rules on the 1.4 GDS (``signoff/siaya_cr_extra.toml``,
  ``--only drc``): 862 rules, no marker, 2,494 s.
- ``make trial-fill`` on the 1.4 GDS: the filled copy passed 590 rules with
  the density rules, no marker, 439 s.

r27: the rebuild with the mended check
--------------------------------------

``make signoff`` in a fresh clone of commit 7af4461 rebuilt the same DEF
again. Sign-off gave ``SIGNOFF OPEN siaya_cr (not signed off): 29 passed;
open: goals``, and all 29 steps of ``make signoff`` passed in 105 minutes. The figures of r26 repeat: RC
correlation mean −0.24% and worst −4.43%, 2 detours off the worst paths,
none of 7,380 endpoints failing its margin, the 20 release proofs,
``handoff-check`` with all 7 checks passing, and idle power at 3.19% of a 38.146 mW workload.

CI
--

``.ci/run`` from a clean clone with an empty home folder:

- commit a4981d5: 12 steps passed in 15.4 minutes, among them the reach
  check and its self-test on the placed design (7 s) and the mapping
  self-test (4 s);
- commit 99f03d5: 12 steps passed in 19.4 minutes, while a clean rebuild
  ran beside it (the function step, with mutants and coverage, 759 s).
