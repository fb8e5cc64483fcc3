r21: north row gaps of release 1.3
==================================

Release 1.2 (run r19) missed the RC correlation bar on one path, +15.4%
against 10%. Every path over the bar in runs r17 to r19 ran through a net
that global routing sent round the north macro row while the detailed router
took it straight through one of the row's gaps. We measured the gaps, widened
the two that the crossing nets use, laid the block out again from synthesis
and signed it off as release 1.3.

Every layout below comes from the synthesis netlist of release 1.2 (35,450
cells), which release 1.3 keeps, since no RTL or synthesis setting changed.
``make gap-crossings`` (``scripts/gap_grid.tcl`` in the router, then
``scripts/gap_crossings.py``) gives the figures. It cuts each band in which
macros stand side by side at its middle, and for each gap on the cut lists
its tracks, the gcells over it with the capacity and use that global routing
stored, and the nets that cross it on each route. A global segment counts in
a gap that its gcell overlaps. It fails when a net of the 500 worst setup
paths has a global route more than 200 µm longer than its detailed route, and
its self-test must see a lengthened route of the worst path's first net
rejected.

Before: release 1.2
-------------------

The layout of run r19 (the DEF of run r20, the same byte for byte), cut at
y = 567.74 µm, where ``u_twiddle`` stands beside the row:

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 12 12

   * - gap
     - width
     - tracks, Metal2 + Metal4
     - global use of its whole gcells (of 15)
     - global nets
     - detailed nets
   * - die edge to ``u_cap0``
     - 30.24 µm
     - 62 + 62
     - 0 to 6
     - 23
     - 17
   * - ``u_cap0`` to ``u_cap1``
     - 20.16 µm
     - 41 + 41
     - 12 to 13
     - 72
     - 73
   * - ``u_cap1`` to ``u_bank1``
     - 20.16 µm
     - 41 + 41
     - 13
     - 64
     - 72
   * - ``u_bank1`` to ``u_twiddle``
     - 20.05 µm
     - 41 + 41
     - 11 to 13
     - 65
     - 62
   * - ``u_twiddle`` to die edge
     - 38.66 µm
     - 80 + 80
     - 0 to 6
     - 21
     - 19

In the south row the gap between ``u_accum`` and ``u_bank0``, 188 µm wide,
was crossed by 83 nets at global route and 92 in detail, and the one between
``u_bank0`` and ``u_twiddle`` by 12 and 11 (88 and 90, 18 and 17 in run
r21). No detoured net went through them. Nine nets had a global route more than 200 µm longer than the detailed
one. Seven of them went round by the die's west edge or east of ``u_twiddle``
where the detailed route crossed between ``u_cap1`` and ``u_bank1``, and one,
``u_est.u_power4._2104_`` (1,188 µm against 323 µm), lay on the worst path.

The gcells are 7.2 µm wide, 15 tracks a layer. The router's capacity over a
gap matches its tracks: a gcell that a macro partly covers is given only the
tracks left free. In the gcell from 900.0 to 907.2 µm, of which the 3.84 µm
west of ``u_bank1`` are free (8 tracks), the router stored a use of 14 of 15
with 7 nets routed through it, so 7 tracks counted as blocked and 8 as free.
What differs is the fill. Global routing filled the whole gcells of a gap to
at most 13 of their 15 tracks, and sent the next nets round another gap,
while the detailed router filled 40 of the 41 Metal2 tracks of the gap
between ``u_cap1`` and ``u_bank1`` without a violation (run r19 record).

Where the crossing nets sit
---------------------------

In run r19, 159 nets had cells both above the row and in the bank channel
(104 of them top-level nets, 55 inside ``u_est``). The midpoints of their
cells lay at x = 300 to 500 µm for 51 nets and 700 to 900 µm for 78, around
the gaps either side of ``u_cap1``, and at 1,100 to 1,400 µm for 22. The west
gap, which carried 17 nets, was the detour of choice for global routing.

The change
----------

``u_cap0`` moves onto the core's west edge, and the 20.16 µm of the west gap
go to the gaps either side of ``u_cap1``, which become 30.24 µm each
(``north_gaps`` in ``flow/common.tcl``). ``u_bank1``, ``u_bank0``,
``u_twiddle`` and the south row keep their places, and the floorplan stage
stops if one of the first three moves. Two other causes were weighed:

- Gcells aligned to the gaps. The capacity over the gaps already equals their
  tracks, and with the macros' width of 416.64 µm (57.87 gcells) no grid
  origin and no macro positions put both edges of every gap on gcell lines.
  Not taken.
- Top-level cells that talk to ``u_est`` placed on the side of their loads.
  Of the 159 crossing nets, 104 are top-level nets, the placer's and the
  repair's buffer nets among them. Which of them could stay on one side was
  not traced. Not tried.

The review of the change (design_review.rst, R38 to R51) found that the rows
above the lower ``u_bank1`` reached into the column of its gap, and the mouth
blockage of each gap now starts at the lower of its two tops. It also found
two faults in the check (a gcell on a gap's edge counted in no gap, and the
die margin not cut), which were mended before the figures below.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 12 10 10 12

   * - run
     - gaps either side of ``u_cap1``
     - clock root cells
     - detours (on worst paths)
     - mean error
     - worst path
     - ``u_cap1`` to ``u_bank1``, global / detailed nets
   * - r19 (1.2)
     - 20.16, 20.16 µm, west gap 20.16 µm
     - legalized
     - 9 (1)
     - +0.10%
     - +15.43%
     - 64 / 72
   * - r21a
     - 30.24, 30.24 µm
     - fixed, second row
     - 0 (0)
     - +0.05%
     - +4.46%
     - 102 / 102
   * - r21b
     - 33.60, 26.88 µm
     - legalized
     - 1 (0)
     - −0.26%
     - −6.13%
     - 86 / 87
   * - r21c, commit 7602987
     - 30.24, 30.24 µm
     - fixed, top row
     - 1 (0)
     - +0.06%
     - −6.18%
     - 101 / 102 (counted by gcell centre)
   * - r21e
     - 26.88, 33.60 µm, mouth fix
     - fixed, top row
     - 1 (0)
     - −0.02%
     - −5.74%
     - 112 / 113
   * - r21, commit f5fd1ed
     - 30.24, 30.24 µm, mouth fix
     - fixed, top row
     - 1 (0)
     - +0.03%
     - −5.84%
     - 103 / 104

The first try of r21a stopped at the clock tree stage: legalization had
moved the enable flop of ``u_est_gate`` 45.3 µm from the clock pin, past the
40 µm that the stage allows (run r19's record has a 41.3 µm case). The root
cells are now put on the top row's sites and fixed before legalization, which
moves the cells in their way instead (at most 7.6 µm in run r21), and the
farthest root cell lies 34.7 µm from the pin.

No path of the 500 is over 10% in any of the new layouts, and no detoured net
lies on one of them. In each gap of the north row the global and detailed
routes now cross with the same number of nets, within one. The gap east of ``u_cap1`` still fills its
whole gcells to 13 of 15 at global route, since the nets that cross there
grow in number as it widens (72 at 20.16 µm, 102 at 30.24 µm, 113 at
33.6 µm), and one net a layout goes round to the gap west of ``u_cap1``,
0.76 to 0.90 mm further. That gap fills to 9 to 12 of 15. Equal gaps are kept.

Run r21, cut at y = 567.74 µm:

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 12 12

   * - gap
     - width
     - tracks, Metal2 + Metal4
     - global use of its whole gcells (of 15)
     - global nets
     - detailed nets
   * - die edge to ``u_cap0``
     - 10.08 µm
     - 20 + 20
     - 0
     - 0
     - 0
   * - ``u_cap0`` to ``u_cap1``
     - 30.24 µm
     - 62 + 62
     - 9 to 12
     - 80
     - 79
   * - ``u_cap1`` to ``u_bank1``
     - 30.24 µm
     - 62 + 62
     - 13
     - 103
     - 104
   * - ``u_bank1`` to ``u_twiddle``
     - 20.05 µm
     - 41 + 41
     - 10 to 11
     - 55
     - 54
   * - ``u_twiddle`` to die edge
     - 38.66 µm
     - 80 + 80
     - 0
     - 2
     - 2

The one detour of run r21 is ``u_est.u_accumulator._2404_``, 1,245.6 µm of
global route against 351.7 µm in detail.

RC correlation
--------------

``make rc-correlation`` on the 500 worst setup paths at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - r19 (1.2)
     - r21 (1.3)
   * - mean error (limit 3%)
     - +0.10%
     - +0.03%
   * - mean absolute error
     - 0.48%
     - 0.49%
   * - paths over 10%
     - 1
     - 0
   * - worst path (limit 10%)
     - +15.43%
     - −5.84%

The ten worst paths of each::

   r19                                                   r21
   +15.43%  u_power4.square_q_odd -> u_power4.a5[12]     -5.84%  s_axis_tvalid -> u_gate_ctrl.track_enable
    -6.13%  s_axis_tvalid -> u_gate_ctrl.est_enable      -3.49%  s_axis_tvalid -> u_gate_ctrl.est_enable
    +3.74%  best_value[8] -> best_value[21]              -2.30%  best_value[2] -> seed_found
    +3.69%  best_value[8] -> best_value[29]              -2.10%  cfg_abort_gap[10] -> u_lock.power_sum[7]
    +3.68%  best_value[8] -> best_value[22]              -1.95%  cfg_abort_gap[10] -> u_lock.coherence_sum[5]
    +3.60%  best_value[8] -> best_value[28]              -1.95%  cfg_abort_gap[10] -> u_lock.coherence_sum[6]
    +3.60%  best_value[8] -> best_value[26]              -1.94%  cfg_abort_gap[10] -> u_lock.coherence_sum[17]
    +3.56%  best_value[8] -> best_value[30]              -1.90%  cfg_abort_gap[10] -> u_lock.coherence_sum[18]
    +3.49%  best_value[8] -> best_value[25]              -1.85%  cfg_abort_gap[10] -> u_lock.power_sum[14]
    +3.44%  best_value[8] -> best_value[27]              -1.84%  cfg_abort_gap[10] -> u_lock.coherence_sum[15]

The two paths from ``s_axis_tvalid`` run from the west edge to the gate
enables near the middle of the north edge. In run r19's record such a path
read light on a long Metal5 wire, and these were not traced further.

Sign-off
--------

Commit f5fd1ed laid out from synthesis in 1 min 52 s and signed off with
``signoff run signoff/siaya_cr.toml -j 6 --record`` in 12 min 49 s::

   OPEN  goals        4 of 6 items passed
         fail cell_area_um2: 5.3425e+05 (at most 5.282e+05)
         fail placed_cells: 39924 (at most 38500)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN siaya_cr (not signed off): 28 passed; open: goals

Every other item passed: DRC, LVS, antennas, the bench, equivalence,
crossings, IR drop (0.047%), coverage (99.5% of lines by the design's bench)
and mutants (90.0% over all modules and 75.0% in control logic by the
design's bench, 96.7% and 80.0% with the gate bench, the five known
survivors). The rtl check rests on random cycles for 504 of its 10,152
compare points, as in r19. ``make lef-pins`` found all 328 pin shapes of the
1.1 LEF in the 1.3 LEF, the TopMetal1 straps and supply pieces among them.

The tree builder kept 238 ps of skew on purpose this time (CTS-0911), where
in r19 it found nothing to gain, so sign-off's clock skew reads 0.378 ns
(0.235 ns in r19, limit 0.6 ns), and the worst setup path is now the read of
the accumulation SRAM into ``u_accum.read_data`` (+0.987 ns).

Sign-off's timing against the flow's
------------------------------------

Run r19 read sign-off's timing report as applying the SDC's late derate to
clock paths but not to data paths. Three more paths were compared cell by
cell on r19's layout: a setup path from a lockup latch in ``clk`` to an
``axil_clk`` register, a hold path into an SRAM's data input at the fast
corner, and the reset input's path to its first synchronizer stage. In
sessions with sign-off's own inputs every data cell is 1.05 times its
underated delay on setup and 0.95 times on hold, and every figure of
sign-off's reports is matched to the fourth digit. Sign-off's generated
scripts read the SDC, and its audit of the constraints holds the derates of
0.95 and 1.05 for clock and data. So sign-off applies both derates, and no
pending row is written.

The difference of run r19 lies in the standard-cell Liberty. Sign-off reads
the router platform's copy (revision 0.1.3), and the flow and the project's
own timing sessions read the kit's (revision 0.1.4), whose input pins have
larger capacitance ranges: on the worst path of r19 one net's pin load was
29.69 fF in the first and 33.10 fF in the second. The kit's file makes data
paths about 5% slower, which the run r19 comparison, with the data derate
set to 1 at once, happened to cancel. The flow keeps the kit's file, and so
closes against slower cells than sign-off times. On run r21 the worst setup
path of the project's own session on the same extraction reads +0.820 ns
(lane 0's detector ``error[7]``) where sign-off reads +0.987 ns.

The same comparison found that the project's own sessions read the SDC
before the parasitics, so the reference register that the SDC's port
latencies are taken from is measured without its wires. That puts the output
hold of ``m_axis_tdata[17]`` at the fast corner at +0.096 ns in the own
session against sign-off's +0.124 ns, and the worst shift-mode hold at
+0.080 ns against +0.101 ns. Both sides meet, and the own figure is the
lower, so nothing was changed.

The kit's extra DRC rules and the trial fill
--------------------------------------------

The kit's extra rules ran on the GDS of run r21 through ``siaya_cr-extra``
(``--only drc``, output in ``build/signoff_extra``): 862 rules in 878 s, no
marker.

``make trial-fill`` filled a copy of the GDS in 308 s, and ``siaya_cr-fill``
checked it with 590 rules, the density rules among them, in 382 s: no
marker. Global densities after fill are Activ 37.1%, Metal1 38.0%, Metal2
39.6%, Metal3 40.1%, Metal4 47.2%, Metal5 47.8% and TopMetal1 40.7%, within a
point of run r19's.

Release 1.2 against 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2 (run r19)
     - 1.3 (run r21)
   * - standard-cell area
     - 531,449 µm²
     - 534,250 µm²
   * - placed standard cells
     - 39,826
     - 39,924
   * - standard-cell power at the workload (idle-power step, typical)
     - 36.41 mW
     - 36.61 mW
   * - idle, share of the workload
     - 3.20%
     - 3.13%
   * - sign-off ``power_mw``
     - 30.93 mW
     - 31.07 mW
   * - setup, slow corner, sign-off (platform Liberty 0.1.3)
     - +0.981 ns
     - +0.987 ns
   * - setup, slow corner, own session on the same extraction with both
       derates (kit Liberty 0.1.4)
     - +0.658 ns
     - +0.820 ns
   * - hold, fast corner
     - +0.101 ns (shift)
     - +0.099 ns (shift)
   * - wire length
     - 1,809,205 µm
     - 1,773,859 µm
   * - delay cells, hold buffers
     - 428, 538
     - 620, 452
   * - clock tree buffers
     - 621, and 28 repeaters of the SRAM clock chains
     - 650, and 29 repeaters
   * - clock skew, sign-off
     - 0.235 ns
     - 0.378 ns
   * - worst setup path
     - lane 0's rotator output ``y_q[9]`` to its detector's ``error[3]``
       (+0.981 ns)
     - the accumulation SRAM's read into ``u_accum.read_data[6]``
       (+0.987 ns)
   * - worst hold path
     - ``u_core_if.window_data_core[28]`` into the twiddle SRAM (+0.101 ns)
     - ``u_accumulator.accum_write_address[0]`` into the accumulation SRAM
       in shift (+0.099 ns)

The cell classes come from ``make breakdown``. The wire is 2.0% shorter. The
delay and hold cells grew by 106 and the clock skew by 0.14 ns. The clock
tree stage's log differs from r19's in the skew kept on purpose, but the
hold cells were not traced to it.

Not closed
----------

- The area and cell goals: 534,250 µm² (1.1% over 528,200) and 39,924 cells
  (3.7% over 38,500). The floorplan change moved them by +2,801 µm² and +98
  cells against r19, inside the spread between layouts of one netlist
  (about ±3,000 µm² and ±400 cells, runs r15 and r19).
- One net a layout still goes round at global route, since the gap east of
  ``u_cap1`` fills to 13 of 15 tracks at global route. None of the five new
  layouts had it on the 500 worst paths, but nothing holds it off them.
- The check's own weak points from the review (R47 to R49) stand as listed
  there.
