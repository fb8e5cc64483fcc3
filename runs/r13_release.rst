r13: release 1.1 from a clean checkout
======================================

We cloned commit 6ef6b60 into an empty folder and ran ``RELEASE=1 make
signoff``. It rebuilt release 1.0 and the ECO of release 1.1 from the
committed files, signed off 1.0 with ``signoff/siaya_cr.toml``, signed off the
ECO with ``signoff/siaya_cr_eco.toml`` and ``--release``, and ran the own
checks on the ECO's database. The locked limits were in reach beside the
clone, so both runs compared the lock.

Rebuild
-------

All 20 steps passed in about 80 minutes. The build took 107 s and the ECO
108 s. The DEF of release 1.0 is byte for
byte the one of run r09, and the ECO's DEF, synthesis netlist and change
report equal those of run r11. The ECO stage's log reads as in r11::

   scan: 3 flops joined the chains, now of 413 to 414 flops, 1 lockup latches added
   sweep: 21 cells removed
   hold round 5: 0 loads on new nets short of the margin
   fill: 73234 of 73309 fill cells back in place, 95 new ones in the gaps

Sign-off
--------

::

   SIGNOFF PASS siaya_cr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siaya_cr-eco: 31 passed; not applicable: rebuilt, levels, faults

The 1.0 run took 775 s and the ECO's release run 1,007 s. ``signoff/pending``
is empty. In the release run the frozen check passed its 7 items, the goals
their 7 (cells added 42, removed 21, moved 0, nets rerouted 141, and the three
locked goals), and the record its 19 figures against run r11. The kit's extra
DRC rules are left out of a release of this size, as the command notes. A
release counts the mutants of the design's own bench alone: 90% overall and
70% in control logic, with the six survivors of release 1.0 and the gate
enable that only the gate bench catches (``track_wake``).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - result
   * - frozen list
     - the committed exceptions equal the ones that this ECO reports
   * - cells
     - the synthesis and routed netlists of both releases hold only listed cells
   * - equivalence
     - EQUIVALENT twice: patched RTL against its synthesis, and that against
       the ECO's routed netlist
   * - floorplan
     - every target held on the 1.0 placement and on the ECO's database
       (utilization 0.549, chains of 413 and 414, two crossing once)
   * - reset paths, reset X
     - pass on the ECO's netlist, and the reset path check rejects its faulty copy
   * - clocks
     - ``clk`` skew 0.278 ns, insertion 1.659 ns; ``axil_clk`` 0.056 and
       1.446 ns (slow corner)
   * - scan shift
     - a pattern through all 8 chains of the ECO's netlist, lengths as the
       ECO's chain report gives them
   * - RC correlation
     - mean +0.32%, worst −8.89% over the 500 worst setup paths
   * - stage margins
     - no endpoint that met a stage's margin fails after extraction (8,066
       endpoints, and 10 new ones that global route did not see)
   * - hand-off views and checks
     - 14 views from the ECO's database, every check and self-test passed
   * - idle power
     - 7.08% of the workload at the typical corner with extracted parasitics,
       from runs of the patched bench on the routed netlist (1.0: 7.03%)

CI
--

A clone of commit 32b944b ran ``.ci/run`` with an empty HOME: 12 steps
passed in about 19.5 minutes. The function checks of the patched copy took
694 s, most of it the bench's compile, against 385 s for release 1.0.

Not run
-------

The kit's extra DRC rules were not run on the 1.1 GDS. The density rules
ran on a filled copy only (run r12).
