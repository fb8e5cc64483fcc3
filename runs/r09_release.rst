r09 and r10: rebuild from a clean checkout, and release 1.0
===========================================================

Run r09 is ``make signoff`` in a fresh clone of commit 1d08697, with an empty
build folder. It holds every change of this round: the outline goal, the
kit's extra-rules variant, the gate bench, the hand-off views and their
checks. Run r10 is ``signoff run signoff/siaya_cr.toml --release`` on the
build of r09, with the locked limits in reach. Release 1.0 is that build.

Rebuild
-------

The build step took 117 s from the checkout to the GDS and the hand-off views.
The DEF and the routed netlist are identical to those of run r08 byte for
byte. The GDS differs from r08's in 2,880 bytes only, all of them the dates in
the headers of its library and its 720 structures, so the layout is the same.

``signoff run`` took 845 s::

   PASS  mutants      2 of 2 items passed, 840 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS siaya_cr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked
limits beside it. It passed in r08 and r10.

Every figure of ``runs/signoff.csv`` came out equal to the recorded value, so
the record did not change:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - runs/signoff.csv
     - r09
   * - setup slack, slow corner
     - +0.869 ns
     - +0.869 ns
   * - hold slack, fast corner
     - +0.065 ns
     - +0.065 ns
   * - power at the workload, typical corner
     - 35.78 mW
     - 35.78 mW
   * - symbol rate, spectrum period
     - 480.02 Msym/s, 2,960 cycles
     - 480.02 Msym/s, 2,960 cycles
   * - synthesized cells, cell area
     - 37,126, 586,492 µm²
     - 37,126, 586,492 µm²
   * - die area
     - 2,137,888 µm²
     - 2,137,888 µm²
   * - wire length
     - 1,901,306 µm
     - 1,901,306 µm
   * - timed endpoints, exceptions
     - 16,128, 8 (20 endpoints)
     - 16,128, 8 (20 endpoints)

The other figures of the README match as well: IR drop 0.097% (1.17 mV),
placed cells 42,766, utilization 54.9% at the end. With the gate bench the
mutants are 96.7% over all modules and 75% in control logic. Coverage is
99.48% of lines and 99.04% of branches.

Own checks
----------

``scripts/signoff.sh`` ran 17 steps, and all passed::

   PASS  build (117 s)
   PASS  signoff (845 s)
   PASS  cells (3 s)
   PASS  cells-selftest (0 s)
   PASS  equivalence (17 s)
   PASS  floorplan (0 s)
   PASS  reset-paths (4 s)
   PASS  clocks (4 s)
   PASS  scan-shift (30 s)
   PASS  reset-x (0 s)
   PASS  rc-correlation (178 s)
   PASS  stage-margins (34 s)
   PASS  worst-paths (0 s)
   PASS  pictures (4 s)
   PASS  handoff-check (94 s)
   PASS  handoff-selftest (35 s)
   PASS  idle-power (937 s)
   17 passed, 0 failed

The correlation records behind the exit criteria, from the final routed
database::

   500 worst setup paths at the slow corner, build/pnr/final.odb against extraction of build/pnr/final.def
   delay error of the estimate: mean +0.32% (limit 3%), mean absolute 0.83%, worst -8.87% (limit 10%)
   CHECK PASS: the global-route estimate tracks extraction

   stage   margin endpoints   meet absent fail at end  worst case
   place    0.420      8066   8065      0           0  u_est.u_accum.read_data[6]$_DFF_P_/D: 0.733 ns at place, 0.863 ns at the end
   cts      0.300      8066   8066      0           0  u_est.u_accum.read_data[6]$_DFF_P_/D: 0.877 ns at cts, 0.863 ns at the end
   grt      0.100      8066   8066      0           0  u_est.u_accum.read_data[6]$_DFF_P_/D: 0.856 ns at grt, 0.863 ns at the end
   CHECK PASS: every endpoint that met a stage's margin meets setup after extraction

Idle standard-cell power is 7.03% of the workload (limit 15%), at the typical
corner on the nominal extraction. The clock report, the worst paths and the
hand-off checks gave the figures of runs r08 and ``handoff_views.rst``.

Release
-------

``signoff run --release`` took 735 s and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 474 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS siaya_cr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. A release counts the main bench alone, so the
mutant figures are 90% over all modules and 70% in control logic, with the
nine survivors of the main bench (tb/README.rst). The extra rules that a
release leaves out ran on the same layout in r08, with no marker.

Two notes of the release run are weaker than a pass reads. The equivalence of
the routed netlist with the RTL (``rtl``) rests on 20,000 random cycles for
691 of its 11,442 compare points (squares in ``u_est.u_accumulator``), not on
a proof. The equivalence tool proves the placed netlist equal to the RTL and the routed
netlist equal to the placed one (``make equiv-final``, passed). The
``crossings`` check takes the reset ports' entries with their written reasons
and does not verify them. ``make reset-paths`` traces them in the netlist.

Release 1.0 is the build of commit 1d08697. No target is open, and nothing
stands in ``signoff/pending``. What stays as it is: the placed count of
42,766 against the specification's estimate of about 31,000 (runs/r02_lanes.rst),
the six mutants that no test can catch (tb/README.rst, interface.rst), and
the block's density, which the chip checks after its fill.

CI
--

``.ci/run`` in a fresh clone of commit 1d08697, with an empty ``HOME``,
passed its 9 steps in 8 minutes 55 s (the function step, with mutants and
coverage over both benches, 444 s of it).
