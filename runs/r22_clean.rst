r22: release 1.3 from a clean checkout, and its release bars
=============================================================

We cloned commit 8f8e3a2 (the flow of run r21 and its record) into an empty
folder, with an empty build folder, and ran ``make signoff``. The locked
limits were in reach beside the clone, so sign-off compared the lock. The
commits after 8f8e3a2 change the release proofs, the CI list, one counting
rule of the gap check and documents, and none of the layout.

Rebuild
-------

The build step (synthesis to GDS and the hand-off views) took 125 s. The DEF
is byte for byte the one of run r21; the GDS differs only in its time stamp.

Sign-off
--------

::

   OPEN  goals        4 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN siaya_cr (not signed off): 29 passed; open: goals

The goals are the two of ``tb/pending`` (``cell_area_um2`` 534,250 µm²,
``placed_cells`` 39,924). The record check compared the figures that run r21
wrote to ``runs/signoff.csv`` and passed its 19 items.

Own checks
----------

``scripts/signoff.sh`` ran its steps after the sign-off command::

   PASS  build (125 s)
   PASS  signoff (750 s)
   PASS  lockstep (1661 s)
   FAIL  equiv-release (732 s)
   PASS  equiv-release-selftest (12 s)
   PASS  cells (4 s)
   PASS  cells-selftest (0 s)
   PASS  equivalence (26 s)
   PASS  floorplan (1 s)
   PASS  reset-paths (7 s)
   PASS  clocks (10 s)
   PASS  scan-shift (43 s)
   PASS  reset-x (1 s)
   PASS  rc-correlation (200 s)
   PASS  gap-crossings (7 s)
   PASS  gap-crossings-selftest (7 s)
   PASS  stage-margins (29 s)
   PASS  worst-paths (0 s)
   PASS  pictures (4 s)
   PASS  handoff-check (119 s)
   PASS  lib-arcs (1 s)
   PASS  handoff-selftest (42 s)
   PASS  lef-pins (1 s)
   PASS  lef-pins-selftest (1 s)
   PASS  idle-power (2182 s)
   PASS  breakdown (32 s)
   25 passed, 1 failed

The one failure was an open item at that commit: the release proofs of
``cr_lock`` and ``est_accum`` still used ``dsec`` and ended undecided. With
the table of commit d4075f8, ``make equiv-release`` on the same RTL proved 19
cases in 14 minutes, ``est_accum`` in 180 s by induction, and gave no answer
on ``cr_lock`` within 600 s. With the assumptions and cuts of the commit
after this record's, all 20 cases are proved in 4.2 minutes (``cr_lock`` in
58 s, ``est_accum`` in 141 s), and ``make equiv-release-selftest`` sees the
four broken copies rejected by name, ``cr_lock``'s in about 60 s. The RC correlation (+0.03%, worst −5.84%) and the gap
check (one detour, none on the worst paths) gave the figures of run r21.

The idle-power step gave the figures of run r21 again: 36.610 mW of
standard-cell power at the workload (at most 38.284 mW) and 3.13% of it in
idle. The whole run took 100 minutes, most of it the gate-level build of the
power step (36 minutes), the lockstep build (28 minutes) and the sign-off
command (13 minutes).

Release bars
------------

On the layout of run r21 (the same DEF), ``signoff run signoff/siaya_cr.toml
--release`` (what ``RELEASE=1 make signoff`` runs) gave::

   FAIL  goals        4 of 6 items passed
         fail cell_area_um2: 5.3425e+05 (at most 5.282e+05) [open: ...]
         fail placed_cells: 39924 (at most 38500) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL siaya_cr (not signed off): 29 passed; failed: goals

Every other check passed at the release bars, mutants with the design's bench
alone among them. The run took 12 minutes.

CI
--

A clone of commit 42f50c3 ran ``.ci/run`` with an empty HOME: 10 steps passed
in 10.3 minutes. A clone of commit 9705e54, whose release proofs include
``est_accum`` (268 s of it), passed the same 10 steps in 15.6 minutes, while
the power step of this run shared the machine. A clone of commit da4b2f4,
which runs all 20 release proofs in CI (249 s), passed them in 13.8 minutes.

r23: the final commit from a clean checkout
-------------------------------------------

A clone of commit da4b2f4, with every release proof finishing, ran ``make
signoff`` in 97 minutes. The DEF is again byte for byte that of run r21, and
sign-off gave ``SIGNOFF OPEN siaya_cr (not signed off): 29 passed; open:
goals`` with the record's 19 items passed. All 26 own steps passed, among
them ``equiv-release`` (263 s, 20 cases proved), ``equiv-release-selftest``
(76 s), ``rc-correlation``, ``gap-crossings`` and its self-test, and
``idle-power`` (3.13% of 36.610 mW).

