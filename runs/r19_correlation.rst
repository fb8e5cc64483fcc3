r19: RC correlation of release 1.2
==================================

Run r17 missed the correlation bar on five recovery paths (+10.5% against
10%). We looked for the cause on that layout, changed the flow twice, laid the
block out again from synthesis and signed the new layout off. The bar is
still missed, by one path, and the cause that remains lies in the global
router's view of the north macro row.

Stale routes after the repair at global route
---------------------------------------------

In run r17 the net from ``load_slew9309`` to ``load_slew8027`` of the reset
tree had 1,116 µm of global route, around the north row through the gap
between ``u_cap0`` and ``u_cap1``, and 320 µm of detailed route through the
gap between ``u_cap1`` and ``u_bank1``. A global route of the same database
in a new session gave it 252 µm. The route stage had routed again in the
session of the repair, and there the router kept the routes that the repair's
buffers had split off their parent nets: this net kept the way of the reset
net it was cut from.

The repair on the first global route is now a stage of its own
(``flow/grt_repair.tcl``, ``4_repair.odb``), and the route stage reads its
database and routes every net afresh. On r17's tree (run r19a) no reset path
read more than +7.5%, but one input path then read −10.96%: ``rebuffer679``, a
``buf_1``, drives 1.1 mm of Metal5 from the west edge to ``u_gate_ctrl``,
which the estimate took at 0.130 pF and extraction at 0.162 pF. The mean
error was +1.75%.

Wire RC fitted on this block
----------------------------

``make rc-fit`` on run r19a's layout fitted, over 35,932 routed nets,
extracted capacitance and resistance to global-route length by layer. The
platform's values, which the set-up had kept since run r04, took each via at
2 Ω where the technology LEF and extraction take 20, read Metal5 24% light
and Metal2 to Metal4 heavy:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - layer
     - R factor
     - C factor
   * - Metal2
     - 0.440
     - 0.915
   * - Metal3
     - 0.498
     - 0.810
   * - Metal4
     - 0.618
     - 0.817
   * - Metal5
     - 0.542
     - 1.240

The technology set-up now applies these factors and takes each via's
resistance from the LEF. A second fit, on a layout made with them (run r19b),
moved no factor by more than 15%.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - run
     - mean error
     - mean absolute
     - paths over 10%
     - worst path
   * - r17: routes kept after repair, platform RC
     - +1.00%
     -
     - 5
     - +10.5%, reset tree to ``u_core_if.f_load_value``
   * - r19a: fresh route, platform RC
     - +1.75%
     - 1.81%
     - 1
     - −10.96%, ``s_axis_tvalid`` to ``u_gate_ctrl.est_enable``
   * - r19b: fresh route, fitted RC
     - +0.33%
     - 0.60%
     - 4
     - +13.56%, ``best_value[8]`` to ``best_value[28]``
   * - r19: commit d4ca36e, from synthesis
     - +0.10%
     - 0.48%
     - 1
     - +15.43%, ``u_power4.square_q_odd`` to ``u_power4.a5[12]``

The fit brought the mean error from +1.75% to +0.10% and closed the Metal5
path. Every path that is still over the bar runs through a net that global
routing sends around the north macro row and the detailed router takes
straight through a gap. In run r19 that is ``u_est.u_power4._2104_``, from a
gate above the row to ``a5[12]`` below it: 1,188 µm of global route by the
western core edge, 323 µm of detailed route through the gap between
``u_cap0`` and ``u_cap1``.

Why global routing goes round
-----------------------------

Every net between the tracking band and the bank channel crosses the north
row through one of four gaps of 20 µm: at the west edge of the core, between
``u_cap0`` and ``u_cap1``, between ``u_cap1`` and ``u_bank1``, and between
``u_bank1`` and ``u_twiddle``. Counted across the row at y = 600 µm on run
r19b's layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - gap
     - detailed route
     - global route
   * - west edge
     - 9
     - 21
   * - ``u_cap0`` to ``u_cap1``
     - 73
     - 70
   * - ``u_cap1`` to ``u_bank1``
     - 77
     - 67
   * - ``u_bank1`` to ``u_twiddle``
     - 54
     - 62

The detailed router fills 40 of the 41 Metal2 tracks of the gap between
``u_cap1`` and ``u_bank1`` without a violation. The global router counts the
same tracks (with its capacity halved over the gap's gcells, the congestion
report gives 3, 16, 15 and 8 for the four gcell columns on Metal2 and Metal4
together), but fills its gcells there only to about 85% of them (11 to 13
wires where 13 to 15 tracks are free, run r19) and sends the nets that find
the gaps at that fill round by the west edge or the east gap, 1 to 1.5 mm
further. Between 9 and 17 nets of a layout get more than 200 µm of global
route beyond their detailed route, and whether one of them lies on one of the
500 worst paths changes from layout to layout.

Tried and not kept:

- A length limit on each detoured net (``set_net_routing -max_length``, 1.5
  times its pins' span): the 84 nets went through the gaps, and 62 nets
  then went round instead.
- More rounds of congestion repair in global routing (no early end, or 200
  rounds): the same routes.
- Global routing without timing weights: 46 nets detoured instead of 17.
- The estimator held below the north row by a placement region, so that only
  its ports would cross: 1,612 nets then had to cross the row, most of them
  through top-level cells that synthesis keeps outside ``u_est``, and global
  routing overflowed by 32 tracks (the stage failed).
- Global placement keeping only its late repair pass
  (``-keep_resize_below_overflow 0.2``): 209 cells fewer with the platform RC
  and 188 more with the fitted RC, inside the spread between runs. The
  correlation of that layout had 25 paths over the bar.

- The wire RC of placement estimates (``set_wire_rc``) fitted to the same
  extraction as well (1.29 Ω and 0.136 fF a µm, against the platform's 2.07
  Ω and 0.194 fF): on the synthesis netlist of run r19 the layout had 414
  cells and 2,446 µm² fewer, but synthesis with the new values gave another
  netlist, whose layout had 370 cells and 5,225 µm² more than run r19. The
  spread between runs is as large as the gain, so it is not taken. In the
  first of these layouts the clock tree stage stopped on its own check,
  since legalization had moved the enable flop of ``u_est_gate`` 41.3 µm from
  the clock pin (at most 40).

Layout and sign-off of run r19
------------------------------

Commit d4ca36e laid out from synthesis (synthesis unchanged: 35,450 cells)
and signed off with ``--record``::

   OPEN  goals        4 of 6 items passed
         fail cell_area_um2: 5.3145e+05 (at most 5.282e+05) [open: ...]
         fail placed_cells: 39826 (at most 38500) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN siaya_cr (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - run r17
     - run r19
   * - ``cell_area_um2``
     - 531,766 µm²
     - 531,449 µm²
   * - placed standard cells
     - 39,900
     - 39,826
   * - setup, slow corner
     - +1.093 ns
     - +0.981 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.101 ns
   * - ``power_mw``
     - 30.94 mW
     - 30.93 mW
   * - wire length
     - 1,807,697 µm
     - 1,809,200 µm
   * - clock skew (sign-off's ``clock_skew_ns``)
     - 0.339 ns
     - 0.235 ns
   * - insertion delay, slow corner (``make clock-report``)
     - 1.696 ns
     - 1.667 ns
   * - IR drop, worst rail
     - 0.054%
     - 0.062%

Every other item passed as in run r17: DRC, LVS, antennas, the bench,
equivalence, crossings, coverage (99.5% of lines) and mutants (90.0% over
all modules and 75.0% in control logic with the design's bench alone, 96.7%
and 80.0% with the gate bench; the five survivors of run r17). The rtl check
rests on random cycles for 504 of its 10,152 compare points. Of the own checks, the stage margins, clocks,
scan shift (8 chains of 359 and 360), reset paths, reset X, floorplan, cells,
equivalence, hand-off checks and ``make lef-pins`` passed; the RC correlation
failed as above. No endpoint of 7,208 that met a stage's margin fails after
extraction. The idle-power step measured 36.414 mW of standard-cell power at
the workload (at most 38.284 mW, run r17 36.419 mW) and 3.20% of it in idle,
at the typical corner on the nominal extraction.

The flow's timing against sign-off's
------------------------------------

The flow's timing on extracted wires and the stage-margin check read the
worst setup path, from lane 0's ``y_q[9]`` to ``error[3]``, at +0.658 ns,
where sign-off reads +0.981 ns. The parasitics are the same file, and so are
the constraints and their 5% derates. The difference is in the data path:
6.68 ns in the flow's session, 6.37 ns in sign-off's report, 5% less. With
``set_timing_derate -late -data`` set to 1 in the flow's session the arrival
becomes 8.271 ns, against sign-off's 8.274 ns, so sign-off's report
shows the late derate on the clock paths but not on the data path. The flow
keeps the SDC's derates on both, and so aims its repairs at a timing about
0.3 ns more pessimistic than sign-off's on the worst paths. Setup is met
either way. Nothing was changed for this, and no pending row is written,
since no target fails on it.

This reading was wrong, as run r21 found on three more paths: sign-off
applies the SDC's derates to data paths too. Its timing reads the router
platform's copy of the standard-cell Liberty (revision 0.1.3), where the
flow reads the kit's (0.1.4), whose larger pin capacitances make the flow's
data paths about 5% slower. With the flow's derate on data set to 1 the two
differences happened to cancel (runs/r21_crossings.rst).

The kit's extra DRC rules and the trial fill
--------------------------------------------

``make trial-fill`` filled a copy of this layout's GDS in 343 s and checked it
with the kit's density rules through ``siaya_cr-fill`` (464 s): no marker.
Global densities after fill are Activ 37.1%, Metal1 38.0%, Metal2 39.5%,
Metal3 39.7%, Metal4 46.5%, Metal5 46.3% and TopMetal1 40.7%, within a point
of run r17's.
The kit's extra rules ran on this layout's GDS through ``siaya_cr-extra``
(``--only drc``, output in ``build/signoff_extra``): 862 rules in 3,045 s,
no marker.

Release 1.1 against 1.2
-----------------------

The table of run r17 with the figures of this layout (``make breakdown`` for
the cell classes):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (runs r11, r13, r14)
     - 1.2 (this run)
   * - standard-cell area
     - 586,918 µm²
     - 531,449 µm²
   * - placed standard cells
     - 42,787
     - 39,826
   * - registers
     - 3,311
     - 2,878
   * - standard-cell power at the workload
     - 42.54 mW
     - 36.41 mW
   * - idle, share of the workload
     - 7.08%
     - 3.20%
   * - sign-off ``power_mw``
     - 35.80 mW
     - 30.93 mW
   * - setup, slow corner
     - +0.869 ns
     - +0.981 ns
   * - hold, fast corner
     - +0.052 ns (shift)
     - +0.101 ns (shift)
   * - wire length
     - 1,906,037 µm
     - 1,809,205 µm
   * - delay cells, hold buffers
     - 512, 217
     - 428, 538
   * - clock tree buffers
     - 688
     - 621, and 28 repeaters of the SRAM clock chains
   * - tie cells
     - 1,082
     - 145
   * - worst setup path
     - accumulation SRAM read into ``u_accum.read_data`` (+0.869 ns)
     - lane 0's rotator output ``y_q[9]`` to its detector's ``error[3]``
       (+0.981 ns)
   * - worst hold path
     - ``lock_lost`` to ``scan_out[5]`` in shift (+0.052 ns)
     - ``u_core_if.window_data_core[28]`` into the twiddle SRAM (+0.101 ns)
