ECO patches
===========

A functional ECO stands here as a patch against the sources that
``flow/eco.mk`` copies (``rtl/``, ``model/``, ``tb/``, ``tests/cases/`` and
``design.json``). ``make ECO_PATCH=eco/NAME.patch eco-synth`` applies it to the
copy and synthesizes the copy with the release settings, and
``scripts/eco_cones.py`` then finds the cones to copy into the routed netlist.
Release 1.1 was made this way from ``lock_lost.patch`` (commit 8525cf3 folded
it into the sources).

release_1_5.patch
-----------------

Release 1.5 (plan.rst, Release 1.5). It carries ``F_ESCAPED`` as
``f_escaped.patch`` below specifies it, raises ``ID[15:8]`` to 3, gives
``cr_lock``'s assertion a form that four-state runs pass before the first
reset, and replaces the trial's ``f_escaped`` testbench run with one written
from interface.rst against the bench's own model of the loop. ``make
release-1-5`` makes it in metal and vias on the 1.4 database (run r28). The
RTL, model and locked testbench on main stay those of 1.4. Release 1.6 no
longer needs the metal-only stage: ``make release-1-5`` and its checks stay
outside ``make signoff`` and CI, and run at commit a351bc9.

release_1_6.patch
-----------------

Release 1.6 (plan.rst, Release 1.6), applied after ``release_1_5.patch``. It
judges the end of a run's sampling in R0, qualifies the window strobes with the
request, wakes the estimator gate from the lane 0 group in R0 in continuous
mode, takes a window answer only with the core out of reset, and raises
``ID[15:8]`` to 4. The testbench gains the runs ``abort_end``,
``twiddle_reset``, ``continuous_gap`` and ``window_core_reset``, and the model's
generator the cases ``abort_end`` and ``twiddle_reset``, whose vectors the patch
carries. ``make release-1-6`` lays the copy out by the whole flow.

Trials
------

The patches below are trials for the metal-only ECO stage of release 1.4.
Neither belongs to a release.

f_escaped.patch
---------------

A patch of realistic size that the stage should take. It adds a sticky status
bit, ``F_ESCAPED``, in the same way as ``LOCK_LOST``.

With four lanes every seed that the estimator can load is a bin from −256 to
255 times 2^19, so F stays inside −2^27 ≤ F < 2^27 (1/32 turn per symbol,
±15 MHz at 480 Msym/s) while the loop tracks a carrier that the estimator
could have found. A loop that carries F outside that span has run away, for
example through cycle slips at low SNR, and ground software should start a new
estimator run. Software polls ``STATUS`` only a few times a second, so the bit
must be sticky to be seen. The flag compares the top bits of F before and
after an update, one cycle after the update, from F itself and two flags
registered beside the loop (``corrected``, ``was_inside``), so that no logic
joins the path through the frequency adder.

.. list-table::
   :header-rows: 1
   :widths: 14 6 14 36 30

   * - register
     - bit
     - name
     - set
     - clear
   * - ``STATUS`` (0x020)
     - 10
     - ``F_ESCAPED``
     - a loop correction takes F from inside the span to outside, with no F
       load in that cycle. The bit is set at the first ``axil_clk`` edge
       after the ``clk`` edge that follows the update.
     - a write of 1 to ``STATUS[10]`` with ``wstrb[1]`` set, or either reset.
       An escape at the clear edge wins. The bit reads 0 in core reset.

Loads never set the bit, since a seed is always inside and a manual load is
the software's own choice. Corrections that keep F outside, or bring it back,
do not set it either.

The event crosses as ``LOCK_LOST`` does: ``cr_loop`` flags the escape for one
cycle,
``cr_core_if`` inverts ``f_escape_toggle`` on the free ``clk``, and
``cr_regs`` samples it into ``f_escape_seen`` and sets ``f_escaped`` on
``axil_clk``. All three flops reset on the pair resets. Two escapes are at
least two ``clk`` cycles apart, because F must come back inside between them,
so no two toggles fall within one ``axil_clk`` cycle.

We keep ``ID`` at version 2, because the trial is not a release and the
locked bench checks ``ID``. A release that carries the bit must raise
``ID[15:8]`` to 3, as release 1.1 raised it to 2, and the bench with it.

The patch also changes the model and the bench:

- ``model/cr_model.py`` keeps ``F_ESCAPED`` in the tracking path, and
  ``model/test_model.py`` has four tests. They cover the span against every
  seed, escapes against the F trace over 48 loads near the edges, loads that
  never set the bit, and a clear, including one in the cycle in which the
  bit sets.
- ``tb/siaya_cr_tb.sv`` has a new run, ``f_escaped`` (``tb/README.rst`` in the
  patch, Escape of F). It joins ``regs,reset_config,lock_lost`` in
  ``design.json`` and the list in ``tb/run.sh``.

refused_flops.patch
-------------------

This patch exists only so that the stage has something to refuse. It adds
``LOSS_COUNT`` at 0x038, a 16-bit read-only count of the losses that set
``LOCK_LOST``. The count stops at 0xFFFF and any write clears it. That makes
16 new ``axil_clk`` flops in ``cr_regs``. The spare clusters in the register
block's region hold two ``axil_clk`` flops each, and only a few of them lie
within reach, so the stage must stop with a refusal and leave the database
as it was. The address 0x038 now answers OKAY where it answered DECERR, so
the response flops change too.

The first form
--------------

``f_escaped_same_cycle.patch`` is the first form of the trial. It compared F
plus its correction with the span in the cycle of the update, so its cone
took the top bits of the sum from the nets of the frequency adder, and the
mapped gates followed that adder. The stage made it through spares, but the
path from ``frequency[1]`` through the adder to the toggle missed setup by
4.255 ns at the slow corner, and the stage stopped (run r25a). It is kept so
that run can be repeated.

Cones
-----

Cones against the routed netlist of release 1.4 (runs r25b and r25c), as
``make eco-metal`` finds and maps them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``f_escaped``
     - ``refused_flops``
   * - new registers
     - 5: 3 on ``clk``, 2 on ``axil_clk``
     - 16 on ``axil_clk``
   * - copied gates
     - 23
     - 168
   * - gates after mapping onto the spare types
     - 40
     - 215
   * - result
     - made through 49 spares, signed off (run r25)
     - refused

Checks on the patched copy
--------------------------

Both forms were applied to a fresh copy of the sources and checked there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ``f_escaped``
     - ``f_escaped_same_cycle``
   * - model tests (``pytest model``, 4 of them new)
     - 35 passed
     - 35 passed
   * - ``tb/run.sh``: 20 runs and the 4 gate bench runs
     - 24 passed, 0 failed
     - 24 passed, 0 failed
   * - the 20 runs in the four-state simulator
     - ``BENCH PASS`` in each
     - ``BENCH PASS`` in each
   * - ``f_escaped`` on four wrong designs
     - each one fails
     - each one fails

The 19 old runs keep the cycle counts of the unpatched sources in the
four-state simulator, and ``tb/run.sh`` still reports 480.02 Msym/s and 2,960
cycles a spectrum. In ``f_escaped`` every kind of step occurs: 10 inside to
outside, 14 inside to inside, and 11 outside to outside and 13 outside to
inside with ``tb/run.sh`` (9 and 15 in the four-state simulator). The four
wrong designs are a bit that never sets, a clear on ``wdata[9]``, loads that
count as escapes, and a span half as wide.

In the simulator's four-state runs the assertion
``window_end_apart_from_pass_end`` of ``cr_lock`` fails once at the first
rising ``clk`` edge (4,167 ps), on the unpatched sources too, and the runs
were judged by their ``BENCH PASS`` lines. The cause was not looked into.
