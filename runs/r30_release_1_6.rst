r30: release 1.6, four mends laid out anew
==========================================

Release 1.6 is the 1.5 function with ``eco/release_1_6.patch`` applied after
``eco/release_1_5.patch`` to a copy of the main sources, laid out by the whole
flow in ``build/release_1_6`` (``make release-1-6``). The patch judges the end
of a run's sampling in R0, makes the window strobes need the request, wakes the
estimator's gate from the lane 0 group in R0 in continuous mode, takes a window
answer only with the core out of reset, raises ``ID`` to version 4, and adds
four bench runs with two model cases.

The two faults found at the ports (r30a)
----------------------------------------

Simulation of 1.5 at its ports showed two faults in ``est_ctrl`` (R81, R82):

- With ``SPECTRA_M1`` 0 and ``ABORT_GAP`` 1, 512 valid groups and then none
  read ``STATUS`` 0x020: the run was aborted. The abort was allowed while
  ``captured``, a count of ``capture_done`` pulses six edges behind R0, had not
  reached the run's last spectrum, while the gap count runs from R0.
- A register reset alone 7 ``clk`` cycles after a ``TW_DATA`` write of entry
  100 wrote 0 into entry 0, and a carrier at bin −37 then gave ``PEAK_BIN``
  0x0db in place of 0x1db. ``twiddle_write`` followed the state alone, and the
  reset had cleared the request, address and data.

The first mends (``SAMPLES TAKEN`` in ``est_ctrl``, which counts the run's
groups in R0 on the capture's schedule, and the request in both strobes) were
synthesized and laid out in 6 minutes: 35,595 cells after synthesis (35,456
for 1.5's sources), ``u_est.u_ctrl`` from 403 to 459 cells and 148 to 160
registers. The whole sign-off run of that layout passed every check but the
goals and the record:

::

    PASS  slack        42 of 42 items passed, 1482 s
    PASS  lvs          13 of 13 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  bench        16 of 16 items passed, 1767 s
    PASS  mutants      2 of 2 items passed, 2392 s
            note: survivor 112 (control): est_ctrl.sv:197: bit 3 of 'taken_spectrum + 4'd1' inverted ...
    FAIL  goals        4 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL siaya_cr-1-6 (not signed off): 28 passed; failed: goals, record

with setup +1.021 ns, hold +0.099 ns, ``power_mw`` 31.75 mW, 547,773 µm² and
40,859 cells. Survivor 112 lies in the new count and shows only in a run of
two spectra or more whose input stops just after its last sample. The
``abort_end`` run, written after this run, holds three such trials.

The review and the last two mends (r30b)
----------------------------------------

A review of every RTL unit for the same two causes, on the sources with the
first two mends, found two more faults and showed each at the ports with a
directed bench of its own (R83, R84):

- In continuous mode a run that met exactly ``ABORT_GAP`` idle cycles after its
  first group completed with ``EST_DONE`` and ``SPECTRA`` 1. The estimator's
  gate opens one edge after its terms, ``est_busy`` rises only at the run's
  first edge, and the port was idle, so the run's second edge was not clocked
  and the gap count missed the gap's first cycle.
- A core reset alone just after a window access was sent to the core answered
  OKAY and advanced ``TW_ADDR`` or ``SP_ADDR`` without service, when an odd
  number of accesses had completed since the last reset: the reset clears the
  core's answer toggle before the register end's copy.

The mends: ``cr_gate_ctrl`` takes the lane 0 valid in R0 into the continuous
term of the estimator's wake, and ``cr_regs`` takes an answer only with
``core_rst_n`` high. The review's bench passed every case on the mended
sources, but for the trials that its sweep had not exempted (accesses answered
before the reset). The layout of the four mends came out in 4.3 minutes:
setup +0.603 ns and hold +0.100 ns in the flow's own timing, and ``make
release-1-6`` later rebuilt the same DEF byte for byte (sha256
``8995b7c579e37d6d``).

The bench runs
--------------

Four runs were written from interface.rst, separately from the mends: two for
the faults found at the ports and two for the review's:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - trials
     - without its mend
   * - ``abort_end``
     - ``ABORT_GAP`` 1 to 5 with the input stopping 0 to 3 groups after the
       last sample (20 trials, all 512 bins compared), 14 trials where an
       abort is due, 3 trials of two spectra
     - fails 20 trials (``STATUS`` 0x020, 0x028 and 0x030 where
       ``EST_DONE`` is due)
   * - ``twiddle_reset``
     - a register reset at each ``clk`` offset from 0 to 24 of one
       ``TW_DATA`` write, each followed by a rewrite, a run at bin −37 and all
       512 bins read back
     - fails at offset 8: ``PEAK_BIN`` 0x0db, ``SEED`` 0x06d80000, 7 bins off
   * - ``continuous_gap``
     - ``ABORT_GAP`` 1, 2, 3, 4, 5 and 8 with exactly G and G − 1 idle cycles
       after a continuous run's first group, and two ``START`` trials
     - fails the six trials with exactly G (``EST_DONE``, ``SPECTRA`` 1)
   * - ``window_core_reset``
     - a core reset swept over the ``clk`` edges of an ``SP_DATA`` read and a
       ``TW_DATA`` write, after an even and an odd number of accesses (56
       trials), with the twiddle table checked by a spectrum
     - fails every odd-count trial up to the service (OKAY with no service)

Each was run in the four-state simulator on the 1.6 copy (all 16 entries of
``design.json`` pass, ``make release-1-6-bench-sim``), on the copy with none
of the mends (all four fail) and on the copy with the first two mends alone
(``continuous_gap`` and ``window_core_reset`` fail). Sign-off caps the bench
at twelve entries, so the four runs share entries with related runs.

The first whole sign-off of this layout failed ``abort_end`` and
``twiddle_reset`` in the gate runs, coverage and mutants, on one message:
``tests/cases/abort_end/seg1/meta.memh has fewer than 6 lines``. Sign-off
runs the bench from the project's root, where ``tests/cases`` is the main
sources', which lack the two new cases. The patched bench now forms its cases
folder from its own file name, and reads the copy's cases from the root and
from inside the copy alike.

Sign-off
--------

``signoff run signoff/siaya_cr_1_6.toml -j 6 --record`` on commit fe063e7's
patches (the pending rows of the goals then stood uncommitted, with the same
text), whole, took 3,730 s beside CI and the idle-power build:

::

    PASS  lvs          13 of 13 items passed, 838 s
    PASS  slack        42 of 42 items passed, 2464 s
    PASS  coverage     3 of 3 items passed, 2580 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  bench        16 of 16 items passed, 3267 s
    PASS  gatesim      24 of 24 items passed, 3475 s
    PASS  ir           2 of 2 items passed, 3573 s
    PASS  mutants      2 of 2 items passed, 3730 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    OPEN  goals        4 of 6 items passed, 0 s
            fail cell_area_um2: 5.4947e+05 (at most 5.282e+05) [open: ...]
            fail placed_cells: 40942 (at most 38500) [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN siaya_cr-1-6 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors are the four known ones of 1.5 (``config_pending``,
``AUTO_SEED``, ``A_REN`` of ``u_cap0`` and ``stage[3]``); the draw of r30a's
survivor 112 in the new count is caught. Coverage is 99.5% of lines and
99.1% of branches. The bench's runs took 16.5 s together in Verilator
(``rtl_simulation_s``), within sign-off's 40 s.

Setup and hold by mode and corner, sign-off's extracted timing, in ns:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.843
     - +0.332
   * - func
     - fast
     - +3.152
     - +0.097
   * - shift
     - slow
     - +5.975
     - +0.332
   * - shift
     - fast
     - +7.089
     - +0.097

The worst setup path is the read of ``u_cap0`` into its output register
(``A_DOUT[19]`` to ``u_est.u_cap0.read_data[19]``, +0.843 ns), one of the
macro read paths that the plan names as risks; the next are the lane 3 phase
detector (+0.949 ns) and the accumulator's read (+0.974 ns). The worst hold is
the accumulator's write address into ``u_accum`` in shift mode (+0.097 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.5 (r28)
     - r30a
     - 1.6 (r30)
   * - setup, sign-off
     - +0.996 ns
     - +1.021 ns
     - +0.843 ns
   * - hold, sign-off
     - +0.087 ns
     - +0.099 ns
     - +0.097 ns
   * - ``power_mw``
     - 32.23 mW
     - 31.75 mW
     - 31.60 mW
   * - static IR drop
     - 0.065%
     - 0.045%
     - 0.063%
   * - standard-cell area
     - 547,684 µm²
     - 547,773 µm²
     - 549,466 µm²
   * - placed cells
     - 40,626
     - 40,859
     - 40,942
   * - cells after synthesis
     - 35,520
     - 35,595
     - 35,619
   * - registers
     - 2,883
     - 2,895
     - 2,895
   * - wire length
     - 1,811,824 µm
     - 1,840,189 µm
     - 1,817,893 µm

Own checks on the 1.6 database
------------------------------

Each ran on its ``release-1-6`` target in ``build/release_1_6``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - release proofs (``equiv-release``)
     - ``cr_lock``, ``est_capture`` and ``cr_pkg`` proved again, 15 files
       unchanged, 7 left out with reasons; the self-test refuses its four
       broken copies
   * - cells, equivalence
     - both netlists inside the cell lists; the placed netlist equal to the
       RTL and the routed one to the placed (eqcheck, exit 0)
   * - floorplan, reset paths, reset X
     - all targets held; every reset path through its synchronizer; 7
       outputs known after reset on the routed netlist
   * - clocks
     - ``clk`` skew 0.255 ns and insertion 1.679 ns at the slow corner,
       ``axil_clk`` 0.040 and 1.571 ns
   * - scan shift
     - 2,981 scan flops in 8 chains of 372 or 373, every chain shifted clean
   * - bench in the four-state simulator
     - all 12 entries and the 4 gate runs pass on the copy
   * - RC correlation, gap crossings
     - mean −0.05%, mean absolute 0.61%, worst −5.40% (``u_cap0`` write
       enable from ``busy``); no net routed globally 200 µm longer than in
       detail, on the worst paths or elsewhere
   * - stage margins
     - none of 7,431 endpoints that met a stage's margin fails after
       extraction; worst +0.670 ns in the flow's own timing
   * - spares
     - 795 in 37 clusters, 14 kinds, every logic cell within 277.3 µm of each
   * - hand-off
     - 15 views; the top floorplan, GDS, SDC and port timing checks pass, the
       self-tests refuse their faulty copies; LEF pins 328 of 328
   * - idle power
     - 3.05% of a 37.342 mW workload (limit 15%), typical corner, nominal
       extraction, built at -O0 (see Not run), 27.5 minutes in all

Release 1.5 at a351bc9
----------------------

On the new machine, ``make release-1-5`` at commit a351bc9 built the 1.4
layout from the main sources, made 1.5 from it by the metal-only stage and
wrote the 1.5 hand-off views in 7.9 minutes (``HANDOFF PASS: 15
views``). Neither was signed off again here; 1.6 no longer needs them.

CI
--

CI of commit fe063e7 in a fresh clone with an empty home passed its 13
steps in 58.5 minutes, beside the whole sign-off run and the idle-power
build. The function step (lock, design, bench, mutants and coverage of the
1.6 copy) took 3,185 s, most of it in the simulator's builds of the bench;
the rest took under six minutes together. A second CI run, of commit
85a5440 with only the idle-power build beside it, passed the same 13 steps in
59.0 minutes (function step 3,188 s), so the time is the bench's own and not
the load's.

Not run
-------

- The bench in Verilator outside sign-off: two builds by hand had not ended
  after 49 and 98 minutes (one generated file compiled at ``-Os``). Sign-off's
  own Verilator builds ran every entry.
- The breakdown of area and power by unit. The idle-power build with the
  1.6 bench compiled one generated file for over 90 minutes at the
  compiler's -Os and for an hour at -O1 without ending, and both were
  stopped; ``scripts/idle_power.sh`` now builds at -O0, which measured the
  idle power above. Run r31 ran the breakdown.
- ``make signoff`` from a clean checkout (run r31 ran it), the kit's extra
  DRC rules and a trial fill on the 1.6 GDS (the last two were started and
  stopped to give the sign-off run the machine).
- A metal-only ECO on the 1.6 database.
- Lockstep against 1.1, which does not apply to 1.6.
