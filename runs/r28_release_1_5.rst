r28: release 1.5, F_ESCAPED by a metal-only ECO
================================================

Release 1.5 is the 1.4 routed database (run r24, rebuilt byte for byte in
r26 and r27) with ``eco/release_1_5.patch`` made in metal and vias through
spare cells: the sticky status bit ``F_ESCAPED``, ``ID`` version 3, and the
``cr_lock`` assertion that failed in four-state runs. ``make release-1-5``
made it in ``build/release_1_5`` and wrote its hand-off views.

Four-state failure (r28a)
-------------------------

In the simulator's four-state runs the assertion
``window_end_apart_from_pass_end`` of ``cr_lock`` failed at the first rising
``clk`` edge (4,167 ps) of every main bench run, and in the gate bench at the
second edge (12,500 ps). A probe in ``cr_lock`` showed the cause:

::

    PROBE t=4000 rst_n=x window_done=x pass_end=x gap_count=xxxx abort_gap=xxxx symbol_valid=x
    PROBE t=13000 rst_n=x window_done=x pass_end=x gap_count=xxxx abort_gap=xxxx symbol_valid=x
    PROBE t=21000 rst_n=0 window_done=0 pass_end=0 gap_count=0000 abort_gap=0400 symbol_valid=0

``cr_reset_sync`` has no clear, by design, so the synchronized reset is
unknown until it has sampled the port twice, and the flags behind it stay
unknown until the first reset. The gate bench also starts with the port high,
so there the reset turns known (high) while the flags are still unknown.
``disable iff (!rst_n)`` does not disable on an unknown reset, and the
property ``!(window_done && pass_end)`` of two unknown flags fails.

We tried three forms in the patch:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - form
     - result
   * - ``disable iff (rst_n !== 1'b1)``
     - main runs pass; the gate bench still fails at 12,500 ps, since the
       reset is known there and the flags are not
   * - ``|->`` implication
     - every four-state run passes, but Yosys's SystemVerilog reader refuses
       the implication, which the release proof of ``cr_lock`` needs
   * - ``!(window_done === 1'b1 && pass_end === 1'b1)``, kept
     - every four-state run passes, the release proof reads it

A form with ``$isunknown`` in the disable condition was also tried and
dropped, because the simulator's C++ build of the bench had not ended after
33 minutes. In two-state simulation the kept form is the old property. The
synthesis netlist of the 1.4 sources with only the kept change is byte for
byte the 1.4 netlist (sha256 ``a5ceb5de61ca4b3d``). On a copy whose pass end
also fires with every window end, the kept assertion fails in the workload
run at 63,876,611 ps, so it still guards what it did.

The cone and the review (r28b)
------------------------------

A dry run of the cone and mapping steps on the first form of the patch found
2 changed endpoints (``s_axil_rdata[8]`` and ``[10]``), 5 new registers and
36 copied gates, 70 once mapped onto the spare types, 54 of them in the
register block. The review of the patch and its layout plan
(design_review.rst, R69 to R80) modelled the stage's spare choice, which
repeats every choice of r25, and found that it would refuse the cone for 4
NAND2: within 300 µm in x plus y of the register block lie 24 NAND2, 10 NOR2
and 5 INV. No layout was run on that form.

``scripts/eco_cones.py --rectify`` now rebuilds such an endpoint as its old
net OR an AND of up to three literals. For 1.5 it found:

::

    rectified endpoint u_regs.s_axil_rdata\[10\]/D: old net net7495 OR (u_regs.f_escaped AND net2125 AND u_regs._0148_)
    rectified endpoint u_regs.s_axil_rdata\[8\]/D: old net net7496 OR (net2177 AND u_regs._0400_)
    copied 13 gates and 5 registers, 19 cone inputs taken from the routed netlist

and the mapping then needs 34 gates, 18 in the register block, proved equal
to the cone by SAT. Sign-off's ``equiv`` (patched synthesis against the 1.5
layout) and ``make release-1-5-equivalence`` (patched RTL against its
synthesis, then against the routed netlist, both ``EQUIVALENT``) prove the
rebuilt endpoints.

The ECO (r28)
-------------

::

    metal-only ECO: 39 spares for the cone, 1 fanout buffers, 2 delay cells, 0 gates opened, 95 nets rerouted, 3 s
    setup slow WNS    0.192 ns  TNS      0.000 ns  failing endpoints 0
    hold  slow WNS    0.252 ns  TNS      0.000 ns  failing endpoints 0
    hold  fast WNS    0.095 ns  TNS      0.000 ns  failing endpoints 0
    7_eco: exit 0 after 5 s

The whole of ``make release-1-5`` took 106 s: synthesis of the copy, cones
and mapping (about a minute), the stage (5 s), the GDS (9 s) and the hand-off
views. The stage's own slack uses the flow's SDC and the kit's Liberty, as at
r25 (0.190 ns there). 42 spares now carry logic and 95 nets were routed again,
16,036 µm of them (``make release-1-5-pictures``). The toggle flop's spare
moved its clock pin from the tracking gate's branch to ``clknet_leaf_11_clk``.

.. image:: r28_eco_metal.png

Sign-off
--------

``signoff run signoff/siaya_cr_1_5.toml`` on commit 0e196d6's patch, whole,
with ``--record`` (the first run of the configuration), took 1,245 s:

::

    PASS  frozen       3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  bench        16 of 16 items passed, 1099 s
    PASS  gatesim      24 of 24 items passed, 1109 s
    PASS  mutants      2 of 2 items passed, 1245 s
    OPEN  goals        7 of 9 items passed, 0 s
            fail cell_area_um2: 5.4768e+05 (at most 5.282e+05) [open: ...]
            fail placed_cells: 40626 (at most 38500) [open: ...]
    SIGNOFF OPEN siaya_cr-1-5 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Cells added, moved and resized against 1.4 are 0, 0 and 0. Sign-off counts 2
cells removed (spare ties left without loads, which keep their places) and 99
nets routed again. Setup and hold by mode and corner, sign-off's extracted timing, in ns:

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - mode
     - corner
     - setup 1.4
     - setup 1.5
     - hold 1.4
     - hold 1.5
   * - func
     - slow, 1.08 V, 125 C
     - +0.997
     - +0.996
     - +0.311
     - +0.311
   * - func
     - typical, 1.2 V, 25 C
     - +2.760
     - +2.760
     - +0.199
     - +0.199
   * - func
     - fast, 1.32 V, −40 C
     - +3.099
     - +3.099
     - +0.103
     - +0.087
   * - shift
     - slow
     - +5.604
     - +5.599
     - +0.311
     - +0.311
   * - shift
     - typical
     - +6.463
     - +6.460
     - +0.199
     - +0.199
   * - shift
     - fast
     - +6.945
     - +6.944
     - +0.103
     - +0.087

The fast hold of 1.5 is the new path from ``f_escape_toggle`` (``clk``) through
an XNOR2 and a NAND2 spare to ``f_escaped`` (``axil_clk``). ``make
release-1-5-reset-x`` passed on the 1.5 routed netlist, and ``make xcheck``
on the 1.5 synthesis netlist too.

An earlier run of the layout groups alone
(``--only logic,timing,layout,decks``, on the first form of the patch, whose
layout is the same DEF) gave the same timing.

The function group ran on the patched copy: the bench's 12 entries with the
``f_escaped`` run, both netlists from three random starts and all ones,
coverage and the mutant draw. The draw caught 27 of 30 over all modules
(90.0%) and 16 of 20 in control logic (80.0%) with the main bench alone,
against bars of 26 and 14. The survivors are four of the five known at 1.4
(``config_pending``, ``AUTO_SEED``, ``A_REN`` of ``u_cap0`` and
``stage[3]``). ``core_ready`` stuck at 1 is now caught, by the entry that
holds ``f_escaped``. The draw holds no mutant in the new logic.

With the release bars (``--release``, its own output folder) the same
configuration gives ``SIGNOFF FAIL siaya_cr-1-5 (not signed off): 30 passed;
failed: goals``: the record check now passes against the rows of the first
run, and the two goals fail, as the release bars refuse pending goals.

Since the sign-off draw held nothing of the new logic, we drew again with
seeds 2 to 8 (``--only mutants --seed N``, own output folders). Six of those
mutants fell in the new logic, and each was caught:

::

    4: cr_loop.sv:127: '|word[PHASE_W-1:SEED_W-1]' inverted, in the logic of u_track.u_loop.was_inside
    6: cr_regs.sv:319: u_regs.write_strobe[1] stuck at 0 in 'write_go & write_hits_status & write_strobe[1]'
    6: cr_loop.sv:140: 'apply_correction & ~f_load' stuck at 0 in 'apply_correction & ~f_load & ~seed_load'
    7: cr_loop.sv:140: u_track.u_loop.f_load stuck at 1 in '~f_load', in the logic of u_track.u_loop.corrected
    7: cr_loop.sv:145: 'corrected & was_inside' stuck at 0, in the logic of u_track.u_loop.f_escape
    8: cr_loop.sv:127: '~(|word[PHASE_W-1:SEED_W-1])' inverted, in the logic of u_track.u_loop.was_inside

The main bench alone caught 90.0%, 100%, 86.7%, 83.3%, 96.7%, 93.3% and
93.3% over all modules with seeds 2 to 8, and 95.0%, 85.0%, 85.0%, 95.0%,
75.0%, 85.0% and 80.0% in control logic. Seed 5 falls below the bar of 26 of
30. Their survivors lie in RTL that 1.5 does not change, for example
``power_sum`` bit 9 stuck at 1 in ``cr_lock``, ``run_peak_threshold`` and
``window_busy`` without reset, and the reset synchronizers' ``scan_mode``
bypass, which the bench never drives. They are listed here and not answered:
new tests for them would go into the 1.5 copy of the bench, since the 1.4
bench is locked, and this release did not write them.

The ``f_escaped`` run against hand-made faults of the new RTL, in two-state
simulation:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - result
   * - the bit never sets; set one ``axil_clk`` edge late; loads count as
       escapes; corrections outside count; span half as wide; the first form
       (judged in the cycle of the update); a correction just after a load
       missed
     - each fails ``f_escaped``
   * - clear on bit 9; clear without ``wstrb[1]``; a clear that wins over an
       escape at one edge
     - each fails
   * - the core reset does not clear the bit; the register reset does not
       clear it; the read without the core reset mask; the toggle reset by
       the core reset alone; the dropped-escape window too long
     - each fails
   * - ``f_escape_seen`` reset by the register reset alone
     - passes: with the pair reset order the seen flop and the toggle are
       cleared together, and no difference reaches a port that the run found

Three of them (a correction in the cycle of a load counted, a clear that
wins, the read without the mask) had passed the trial run of r25 in the
review (R73). All 12 bench entries (the 20 runs) and the 4 gate bench runs passed in the
four-state simulator on the 1.5 sources, with no assertion failure.

Extra rules and trial fill
--------------------------

- The kit's extra DRC rules on the 1.5 GDS (``make
  release-1-5-extra-rules``): 862 rules, no marker, 1,036 s.
- A trial fill drawn into a copy of the 1.5 GDS (``make
  release-1-5-trial-fill``, 337 s) and the kit's rules with density on it:
  590 rules, no marker, 409 s. The copy is never handed over.


Own checks on the 1.5 database
------------------------------

Each ran on its own target in ``build/release_1_5``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - check
     - time
     - result
   * - equivalence
     - 13 s
     - both ``EQUIVALENT``
   * - masks and self-test
     - 100 s, 96 s
     - changed Metal2 to Metal5 and Via1 to Via4 only; refused with Metal2 not
       allowed
   * - cells, floorplan, reset paths, reset X
     - 5 s in all
     - pass
   * - clocks
     - 4 s
     - ``clk`` skew 0.243 ns, insertion 1.617 ns at the slow corner
   * - scan shift
     - 18 s
     - 8 chains, same lengths as 1.4's chain report
   * - spares and self-test
     - 3 s, 9 s
     - 42 of 795 used; 3 bad inputs refused
   * - spare reach
     - 3 s
     - 14 kinds, worst 277.3 µm (every spare, used or not)
   * - stage margins
     - 28 s
     - none of 7,380 endpoints fails; worst +0.705 ns after extraction
   * - RC correlation and guides
     - 168 s
     - mean −0.25%, worst −4.43%, none over 10%; all 95 rerouted nets hold
       the stage's global route
   * - gap crossings and self-test
     - 6 s, 7 s
     - 2 detours, none on the worst paths
   * - hand-off check
     - 71 s
     - 7 of 7
   * - lib-arcs, lef-pins and self-test
     - 4 s
     - no arc added or removed against 1.4; 328 of 328 shapes
   * - idle power, breakdown
     - 2,413 s, 32 s
     - idle 3.21% of a 38.155 mW workload
   * - lockstep against 1.4
     - 2,090 s build, 8 s of runs
     - 12 of 12 runs, bits 8 and 10 of ``s_axil_rdata`` left out

The release proofs against 1.1 ran again on ``cr_lock.sv`` of the patched
copy (``PROVED cr_lock``, induct, 53 s) and leave out, each with its reason,
``cr_loop``, ``cr_regs``, ``cr_core_if``, ``cr_track`` and ``siaya_cr``,
whose function changes on purpose. The other files are 1.4's and keep their
proofs. ``make release-1-5-bench-sim`` ran the 12 bench entries and the 4
gate bench runs in the four-state simulator on the 1.5 sources: 16 passed,
no assertion failure. ``make release-1-5-reset-x`` passed on the 1.5 routed
netlist.

The global-route side of the RC correlation is read from the routes in the
database. The 1.5 database keeps the 1.4 global routes of every net the
stage left alone and holds the stage's incremental global routes of the 95
rerouted nets, which were routed after, and around, the finished wiring of
the others. ``scripts/eco_guides.py`` fails where a rerouted net has no
global route.

The lockstep without the mask fails at the first ``ID`` read (``current
43520304, earlier release 43520204``, 10,260 differences in the ``regs``
entry), and with bit 8 alone masked at ``STATUS`` reads (``current 400``,
1,120 differences), so the mask hides exactly the two intended bits.

Spares
------

``make release-1-5-spares`` (``scripts/spare_use.py``) writes the spare list
with each spare's state, committed as ``doc/siaya_cr_1_5_spares.txt``, and
the capacity left:

::

    kind             spares  used  free  worst um to a free one
    a21oi_1              37     1    36                   272.5
    axil_sdfrbpq_1       12     2    10                   178.7
    buf_2                37     1    36                   264.8
    buf_4                37     0    37                   262.0
    dlygate4sd3_1        37     2    35                   266.0
    inv_1                37     9    28    547.0 (beyond reach)
    mux2_1               37     0    37                   265.0
    nand2_1             148    11   137                   254.2
    nor2_1               74     7    67                   279.4
    o21ai_1              37     4    33                   274.2
    sdfrbpq_1            74     3    71                   265.1
    slgcp_1              37     0    37                   272.3
    tielo               154     0   154                   277.3
    xnor2_1              37     2    35                   275.6
    ties without loads: 2; reach 300 um, centre to centre

::

    Free spares by region (a cluster counts in the first region that holds its centre)
    
    kind               register block      tracking band  estimator control          elsewhere
    clusters                        6                 13                  4                 14
    a21oi_1                    5 of 6           13 of 13             4 of 4           14 of 14
    axil_sdfrbpq_1           10 of 12             0 of 0             0 of 0             0 of 0
    buf_2                      5 of 6           13 of 13             4 of 4           14 of 14
    buf_4                      6 of 6           13 of 13             4 of 4           14 of 14
    dlygate4sd3_1              4 of 6           13 of 13             4 of 4           14 of 14
    inv_1                      0 of 6           10 of 13             4 of 4           14 of 14
    mux2_1                     6 of 6           13 of 13             4 of 4           14 of 14
    nand2_1                  14 of 24           51 of 52           16 of 16           56 of 56
    nor2_1                    5 of 12           26 of 26             8 of 8           28 of 28
    o21ai_1                    2 of 6           13 of 13             4 of 4           14 of 14
    sdfrbpq_1                 9 of 12           26 of 26             8 of 8           28 of 28
    slgcp_1                    6 of 6           13 of 13             4 of 4           14 of 14
    tielo                    30 of 30           52 of 52           16 of 16           56 of 56
    xnor2_1                    4 of 6           13 of 13             4 of 4           14 of 14
    

The register block's six clusters (c16, c17, c31, c32, c34, c35) hold no free
inverter after 1.5, and no free inverter lies within 300 µm of every logic
cell any more (547 µm at worst); an ECO there takes a NAND2 or NOR2 with
joined inputs instead, as the stage already does. The total wire grew by
10,847 µm (1,800,977 to 1,811,824 µm).

1.4 against 1.5
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.4 (r24, r26)
     - 1.5 (r28)
     - change
   * - setup, sign-off, slow corner
     - +0.997 ns
     - +0.996 ns
     - −1 ps
   * - setup, own extracted timing
     - +0.749 ns
     - +0.705 ns
     - −44 ps; the worst endpoint is now the loop's ``phase[31]`` (0.964 ns
       at 1.4, 0.705 ns at 1.5). The stage loads loop nets
       (``u_track.u_loop._0392_``, ``_0007_``) with spares up to 238 µm away,
       which we take to be the cause; the path was not traced
   * - hold, sign-off
     - +0.103 ns
     - +0.087 ns
     - the new path from ``f_escape_toggle`` to ``f_escaped`` (fast, shift)
   * - skew / insertion, ``clk``, slow
     - 0.245 / 1.616 ns
     - 0.243 / 1.617 ns
     -
   * - sign-off ``power_mw``
     - 32.22 mW
     - 32.23 mW
     -
   * - workload standard-cell power, idle share
     - 38.146 mW, 3.19%
     - 38.155 mW, 3.21%
     -
   * - IR drop
     - 0.065%
     - 0.065%
     -
   * - RC correlation mean, worst
     - −0.24%, −4.43%
     - −0.25%, −4.43%
     -
   * - wire
     - 1,800,977 µm
     - 1,811,824 µm
     - +0.6%
   * - cells, area
     - 40,626, 547,684 µm²
     - 40,626, 547,684 µm²
     - none added, moved or resized
   * - registers in use
     - 2,878
     - 2,883
     - the 5 new registers on spares
   * - free spares
     - 795
     - 753
     - 42 used
   * - ``axil_clk`` / ``clk`` minimum period in the slow Liberty
     - 6.676 / 7.585 ns
     - 6.735 / 7.634 ns
     - port arcs within 14 ps
   * - mutants, main bench alone
     - 90.0%, 75.0%
     - 90.0%, 80.0%
     -

r29: both releases from a clean checkout
----------------------------------------

``make signoff`` in a fresh clone of commit 0d456f8, with an empty build
folder, rebuilt release 1.4 from the RTL, made release 1.5 from it by the
stage, wrote the views of both and signed both off. Both DEFs are byte for
byte those of runs r24 and r28.

- 1.4: ``SIGNOFF OPEN siaya_cr (not signed off): 29 passed; open: goals``, and
  all 29 of its steps passed, with idle power 3.19% of 38.146 mW.
- 1.5: ``SIGNOFF OPEN siaya_cr-1-5 (not signed off): 30 passed; open: goals``,
  the record check passing against r28's rows, and the 1.5 steps as below.

The run took 165 minutes and ended ``60 passed, 0 failed``: the build, the
sign-off command and 27 own steps of 1.4, and the build, the sign-off command
and 29 own steps of 1.5 (``1.5-signoff`` 948 s, ``1.5-idle-power`` 3,009 s,
3.21% of 38.155 mW). Every 1.5 figure above repeats: skew 0.243 ns and
insertion 1.617 ns, RC correlation mean −0.25% and worst −4.43%, no stage
margin failing, only Metal2 to Metal5 and Via1 to Via4 changed.
