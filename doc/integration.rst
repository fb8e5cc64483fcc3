Integration notes
=================

Siaya-CR is delivered as one hardened block, ``siaya_cr``, for the two slices
of the demodulator (one per polarization). These notes give what the chip top
must meet and what it may assume when it places, connects, times, powers,
fills and tests the block. Ports and registers are specified in interface.rst.
Figures come from run r08 unless a row names another. Release 1.1 is an ECO of
release 1.0, release 1.2 a new layout of the 1.1 function, release 1.3
the layout of 1.2 with a new floorplan of the north macro row, release 1.4 a
new layout with spare cells, release 1.5 a metal-only ECO of 1.4, and release
1.6 a new layout of the 1.5 function with four mends. What each changes for
the chip is listed at the end.

Outline and pins
----------------

The die is 1,784.16 × 1,198.26 µm (2,137,888 µm²) with a core of
1,764.00 × 1,175.58 µm, a 1.5:1 rectangle. The outline was fixed at RTL freeze
and is held by the specification's limits (die area at most 2,137,900 µm²).
The core sits 10.08 µm inside the die on the west and east and 11.34 µm on the
north and south, and no cell of the block is placed in that margin.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - pins
     - edge
     - layer
     - notes
   * - ``s_axis_tvalid``, ``s_axis_tdata[79:0]``, ``scan_in[7:0]``
     - west
     - Metal3
     - from timing recovery, 89 pins
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tdata[79:0]``, ``scan_out[7:0]``
     - east
     - Metal3
     - to the demapper, 90 pins
   * - ``s_axil_*``
     - north
     - Metal4
     - from the register fabric, 106 pins
   * - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, ``scan_en``, ``scan_mode``
     - north, middle
     - Metal4
     - 6 pins
   * - ``VDD``, ``VSS``
     - over the core
     - TopMetal1
     - 18 and 19 straps, below

No pin is on the south edge, so the block may abut other blocks there.

Layers and keep-outs
--------------------

Signals inside the block use Metal1 to Metal5. The supply grid uses Metal5 and
TopMetal1. TopMetal2 is the chip's, and the block draws nothing on it. The LEF
abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 alone. Chip cells and wires stay outside the
outline on every other layer. The chip's wires reach each signal pin from
outside the outline on the pin's own layer. We assume a channel at least
20 µm wide, free of chip cells, along the west, east and north edges, so that
the 291 signal pins can be reached without detours.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's only supplies (1.2 V nominal). Each is a
set of TopMetal1 straps, 4 µm wide at a pitch of 100.8 µm, that run north to
south over the full core height (18 for ``VDD``, 19 for ``VSS``). The chip
joins them from its own TopMetal2 straps, which run east to west across the
block, with TopVia2 arrays at every crossing. The SRAMs' supplies are joined
to the same straps inside the block.

The specification allows 3% static drop per rail from the chip's supply pins to
any cell. The block and the chip grid share it, since their drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - share
     - figure
   * - block, from its TopMetal1 pins to the cells
     - 0.5% (6 mV)
     - 0.097% on ``VDD``, 0.062% on ``VSS`` (1.17 mV), fed along every strap
   * - chip, from its supply pins to the block's TopMetal1 pins
     - 2.5% (30 mV)
     - the chip's own analysis

The block's figure comes from sign-off at the sustained workload, 35.8 mW at
the typical corner (29.8 mA per rail), with each strap fed along its whole
length. The chip feeds the straps only where TopMetal2 crosses them. A strap
carries about 1.7 mA, spread along 1,176 µm, and TopMetal1 has 0.021 Ω per
square. Crossings every 200 µm then add about 0.04 mV at the middle of a span,
and a strap fed at its two ends alone adds about 1.3 mV. Both are estimates by
hand for a lone strap, which ignore the Metal5 straps that share current
between neighbours, and stay well inside the block's share. A strap fed from
one end only would add about 5 mV, so every strap needs crossings along its
length.

Clocks
------

``axil_clk`` must be ``clk`` divided by two from the same source, with its
rising edges on every other rising edge of ``clk``. Every crossing inside the
block is timed as a synchronous path, so the top must declare the clocks as
related and deliver each ``axil_clk`` rising edge to its pin within 0.3 ns of
the matching ``clk`` edge at the ``clk`` pin, in either direction, at every
corner. The block's constraints add these 0.3 ns to the uncertainty of every
path between the two clocks. The block's own skew target (0.6 ns) covers only
its trees.

The block's trees add the insertion delays below from each clock pin to the
registers (mean arrival, sign-off). The top balances its own registers that
talk to the block's ports against these figures, which the Liberty views carry
as well.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow (1.08 V, 125 C)
     - typical
     - fast (1.32 V, −40 C)
   * - ``clk``
     - 1.512 ns
     - 0.973 ns
     - 0.667 ns
   * - ``axil_clk``
     - 1.371 ns
     - 0.865 ns
     - 0.591 ns

Resets
------

Both resets are active low and may change at any time, in any order. The block
samples each with two-stage synchronizers in both clocks, so a reset takes
effect at the second clock edge after it falls and ends at the second edge
after it rises. Both clocks must run while either reset is low, and a reset
must stay low for at least two ``axil_clk`` cycles (33.3 ns).

No order is required between the two. At power-up we expect both to be held
low until both clocks run, and then released together or in either order.
Either may later be pulsed alone: a core reset keeps the registers, and a
register reset leaves the tracking path running (interface.rst, Reset of one
domain alone). The first AXI4-Lite access after ``axil_rst_n`` rises is
accepted at the third ``axil_clk`` edge, and the first symbol group after
``rst_n`` rises is taken at the third ``clk`` edge. With ``scan_mode`` high the
synchronizers are bypassed, and the tester drives the flops' resets directly.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 24 40

   * - ports
     - mode
     - budget
     - counted from
   * - ``s_axis_*`` inputs
     - func
     - 3.3 ns after ``clk``
     - the mean clock arrival at the block's registers
   * - ``m_axis_*`` outputs
     - func
     - 3.8 ns before ``clk``
     - the same
   * - ``s_axil_*``
     - func
     - 9.2 ns of the 16.666 ns ``axil_clk``
     - the same
   * - other inputs and outputs
     - func
     - 40% of the period
     - the same
   * - every port
     - shift
     - 16 ns of 40 ns
     - the tester clock

Drivers assumed at the inputs are ``sg13g2_buf_4`` (``sg13g2_buf_2`` on the
AXI4-Lite inputs), and loads are 10 fF, 20 fF on ``m_axis_*`` and 30 fF on
``s_axil_*``. Inputs are held for hold checks from 0 ns after the clock edge.

Test
----

Scan shift runs at 25 MHz with both clock ports driven by the tester clock, and
``scan_en`` and ``scan_mode`` high. Eight chains of 413 or 414 flops (3,311 in
all in release 1.1, 3,308 in 1.0) connect ``scan_in[i]`` to ``scan_out[i]``.
Chains 5 and 6 hold flops of both clocks and each passes from ``clk`` to
``axil_clk`` once, through a lockup latch (``sg13g2_dllrq_1``). In release 1.0
only chain 6 did. Every clock gate is open while ``scan_en`` is high. In
functional use ``scan_en`` and ``scan_mode`` must be tied low. ``scan_out``
then shows the last flop of each chain, which may be a datapath flop without
reset, so it has no defined value in functional mode and must not be used
there.

Metal fill and density
----------------------

The chip fills and checks density, not the block. Density windows of the kit's
rules span the block's edge, and the TopMetal2 that must be filled is the
chip's, so fill is drawn once on the merged chip GDS. The block's GDS holds no
fill. A trial fill of a copy met every density rule of the kit (run r12, see
Release 1.1, Trial fill). The block's own densities are below the kit's minimum on every metal layer
(measured on the GDS of run r08 with ``scripts/layer_density.py``, windows of
800 µm at a 400 µm step):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - layer
     - global
     - window min
     - window max
     - kit rule (global)
   * - Activ
     - 31.8%
     - 30.9%
     - 33.7%
     - 35% to 55%, windows 25% to 65%
   * - GatPoly
     - 21.6%
     - 19.8%
     - 22.4%
     - at least 15%
   * - Metal1
     - 25.3%
     - 25.0%
     - 27.0%
     - 35% to 60%
   * - Metal2
     - 15.0%
     - 12.6%
     - 20.9%
     - 35% to 60%
   * - Metal3
     - 18.2%
     - 15.9%
     - 23.8%
     - 35% to 60%
   * - Metal4
     - 15.4%
     - 12.2%
     - 23.7%
     - 35% to 60%
   * - Metal5
     - 10.7%
     - 10.7%
     - 13.4%
     - 35% to 60%
   * - TopMetal1
     - 7.7%
     - 7.9%
     - 7.9%
     - 25% to 70%

The chip's fill must therefore reach inside the outline on Activ, GatPoly and
Metal1 to TopMetal1, keeping the kit's spacing to the block's shapes. The LEF's
obstructions bar the chip's router there, not its fill. The block's timing was
extracted without fill, and fill adds coupling capacitance. Setup holds by
0.87 ns, but hold at the fast corner holds by only 0.065 ns, so the chip must
extract the filled block again and repeat its hold check.

Hand-off views
--------------

The chip takes every view of the block from the repository. ``make handoff``
builds them into ``build/handoff/`` from the routed database
(``build/pnr/final.odb`` and its DEF) and the GDS made from it, in about 30 s, and fails
on a missing or empty view. Each corner's Liberty and each mode's SDC is
written in a session of its own. ``make handoff-check`` then reads every view
once as the chip does (about 90 s), and ``make handoff-check-selftest`` shows
that each of its checks rejects a faulty copy (run record
``runs/handoff_views.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - view
     - made by
     - corner or mode
     - checked by
   * - ``siaya_cr.gds``
     - a copy of ``final.gds``, in which the GDS merge has already replaced
       every abstract with the kit's cell and SRAM layout
     - all
     - placed in a top cell in KLayout at the floorplan's location; pin
       shapes, labels and outline compared with the LEF
   * - ``siaya_cr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, antenna data included
     - all
     - placed as a macro in a top floorplan, with ``check_placement`` and a
       global route to every pin; antenna areas compared with the kit's LEFs
       over the database's connectivity
   * - ``siaya_cr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model`` on the corner's SPEF, from ``func.sdc`` without
       its ``set_driving_cell`` lines
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, −40 C);
       func mode
     - a top timed against the flat block at each corner; pins compared with
       the LEF and netlists
   * - ``siaya_cr.v``
     - ``write_verilog``, fill cells left out
     - all
     - flat timing of the block; ports compared with the LEF
   * - ``siaya_cr_pg.v``
     - the same with ``-include_pwr_gnd``, for LVS at the chip top
     - all
     - ports and supply ports compared with the LEF
   * - ``siaya_cr_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - one extraction at nominal in OpenROAD from ``final.def``, as sign-off
       extracts, written with a capacitance unit of 1.12, 1 and 0.88 pF
     - maximum RC, nominal, minimum RC
     - flat timing of the netlist at its corner
   * - ``siaya_cr_func.sdc``, ``siaya_cr_shift.sdc``
     - ``write_sdc`` after reading ``constraints/func.sdc`` or ``shift.sdc``
       with all three corners' parasitics
     - func, shift
     - read with ``/opt/signoff`` hidden, and timed against the committed
       SDC at each corner
   * - ``logic_cells.txt``, ``clock_cells.txt``
     - copies of the technology set-up's lists
     - all
     - present and not empty
   * - ``siaya_cr_spares.txt``
     - ``scripts/spare_list.py`` from ``final.def`` (release 1.4 on)
     - all
     - present, not empty, every spare fixed and named as the plan says

The committed SDCs count the port budgets from the mean clock arrival at the
block's registers, which a procedure installed with sign-off finds. The
hand-off SDCs name the register that it chose instead, as a reference pin, so
they read anywhere. With the three corners loaded the choice is the register
nearest the mean at all of them:

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - clock
     - reference register
     - slow
     - typical
     - fast
   * - ``clk``
     - ``u_est.u_accumulator.square_q[19]$_DFF_P_``
     - 1.392–1.599 ns
     - 0.893–1.032 ns
     - 0.610–0.708 ns
   * - ``axil_clk``
     - ``u_regs.lock_window[3]$_DFFE_PP1P_``
     - 1.272–1.430 ns
     - 0.793–0.894 ns
     - 0.535–0.605 ns

The figures are the early and late clock arrival at that register after the
block's clock pin. The Liberty cannot name the register, so a top that times
the block by its Liberty adds the late arrival to each ``-max`` budget of an
input and the early one to each ``-min`` budget, and takes the same figures off
the output budgets, as OpenSTA (sign-off's timer) reads a reference pin. With
that, the top saw the slack of every ``s_axis_``,
``m_axis_`` and ``s_axil_`` port group within 2.7 ps of the flat block's, at
every corner, setup and hold. Single AXI4-Lite inputs read up to 35 ps worse
in hold at the top, because the model pairs the shortest data path of one
register with the latest clock of another. ``rst_n`` and ``axil_rst_n`` read
up to 1.27 ns better at the top. Their bound inside the block
(``set_max_delay -ignore_clock_latency``) has no form in Liberty, so the chip
keeps their budget of 40% of the period itself.

The other checks found the views consistent. Every one of the 60 cell types
of the netlist has its layout in the GDS, and its 293 pins (328 shapes) and
outline agree with the LEF to the database unit. The LEF obstructs Metal1 to
TopMetal1 over the whole outline, so a pin moved 200 µm inside could not be
reached by the top's router. The gate areas of 156 inputs and the diffusion
areas of 131 outputs equal the sums over the cell pins that their nets reach
in the database, with the areas taken from the kit's cell and SRAM LEFs. The
four unread address bits (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``) reach no
gate and carry none. The SDCs read without ``/opt/signoff`` and time the
block as the committed ones do, apart from the reference register. At the
typical corner that register gives the ``axil_clk`` hold paths 9.4 ps more
slack than sign-off's own choice, and at the slow corner 2.7 ps.

Two points remain for the chip. The Liberty gives the cells' area
(1,895,564 µm²), not the outline's (2,137,888 µm²). The power connection from
TopMetal2, detailed routing to the pins, and LVS, DRC and antenna checks at the
chip top were not tried.

Pins across releases
--------------------

Each release must take the place of release 1.1 in the chip. ``make lef-pins``
therefore compares the hand-off LEF with the list written from the 1.1 LEF
(``tests/cases/lef_pins/siaya_cr_1_1.txt``), which holds the outline and the
name, direction, use, layer and rectangle of all 328 pin shapes, the 37
TopMetal1 supply straps included. A missing, added or moved shape fails the
check, and the obstructions are not compared because they follow the layout.
``make lef-pins-selftest`` shows that a signal pin moved by one track is
rejected.

Release 1.1
-----------

Release 1.1 adds the sticky ``LOCK_LOST`` bit and raises the ``ID`` version
(change_1_1.rst). It was made as an ECO on the routed database of release 1.0
(run r11), and its views replace those of 1.0.

What changes for the chip:

- The register map. ``STATUS[9]`` is ``LOCK_LOST``, cleared by writing 1 with
  ``wstrb[1]`` set, and ``ID`` reads 0x4352_0204. Software that wrote to
  ``STATUS`` in release 1.0 had no effect and must not write 1 to bit 9 by
  accident now. Either reset clears the bit.
- The timing views. Every hand-off view is written again from the ECO's
  database. At the ports the judged groups moved by 2 ps or less against
  1.0's flat timing. The ``scan_out`` hold at the fast corner in shift fell
  from 0.074 to 0.058 ns, since ``scan_out[5]`` is now driven by an
  ``axil_clk`` flop.
- The scan chains. Chain 5 gained an ``axil_clk`` flop at its end behind a
  lockup latch, chain 6 gained one, and chain 4 a ``clk`` flop. The chains
  hold 413 and 414 flops. A pattern set generated for 1.0 does not fit.
- The cell counts of the netlists (42 cells added and 21 removed).

What does not change: the outline and core, every pin's place, layer and
size, the layers and keep-outs, the supplies and the power grid, the clock and
reset ports and their rules, the port budgets, the scan ports, and the
outcome of the density trial below.

Trial fill
~~~~~~~~~~

To show that the chip can fill the block, a copy of the 1.1 GDS was filled
with ``scripts/trial_fill.py`` and checked with the kit's density rules
through sign-off (``make trial-fill``, run r12). The check found no marker,
and every layer met its window and global limits. The copy is never handed
over. The squares of the kit's own fill script left Metal1 to Metal5 under
the kit's 35% minimum, so the chip's fill must be packed as closely as the
trial's (4.5 µm squares at a 5.1 µm pitch, then 2.4 and 1 µm). Metal2 is the
tightest layer, at 37.7%.

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function with less area and power
(plan.rst, Release 1.2). It takes the place of 1.1 in the chip without a
change there. Figures are from its sign-off (run r19) unless a row names
another run.

What does not change:

- the outline, the core and the die, and every signal pin by name, layer,
  position and size. The TopMetal1 straps and supply pieces are those of 1.1
  as well: ``make lef-pins`` finds all 328 pin shapes of the 1.1 LEF in the
  1.2 LEF;
- the macros' places and the keep-outs, the layers, the supplies, the power
  grid and the IR-drop shares (0.5% for the block, 2.5% for the chip);
- the register map, ``ID`` (0x4352_0204) included, and every outcome at the
  ports, which a lockstep run against the 1.1 RTL over every bench run checks
  cycle by cycle (tb/README.rst);
- the clock and reset ports and their rules, the port budgets and the modes.

What changes:

- Power. Sign-off's figure at the sustained workload is 30.93 mW with the
  SRAMs (35.80 mW in 1.1), 25.8 mW without them. The static drop is 0.062%
  on the worse rail (0.74 mV), against 0.097% in 1.1.
- Clock insertion. The SRAMs are clocked about 0.37 ns ahead of the
  registers on purpose. The registers' mean arrival after the clock pins is:

  .. list-table::
     :header-rows: 1
     :widths: 25 25 25 25

     * - clock
       - slow
       - typical
       - fast
     * - ``clk``
       - 1.498 ns
       - 0.969 ns
       - 0.663 ns
     * - ``axil_clk``
       - 1.545 ns
       - 0.961 ns
       - 0.647 ns

- The timing views. ``make lib-arcs`` compares the port arcs of the 1.2
  Liberty with 1.1's at each corner. At the slow corner the hold requirement
  of ``s_axis_tdata`` rises from 0.61 to 0.91 ns to 0.74 to 0.98 ns, and that
  of the AXI4-Lite data, strobe and address inputs from about 0.66 to 0.97 ns
  to about 0.77 to 1.03 ns, since their registers now sit behind leaf clock
  gates. The clock-to-output of ``m_axis_tdata`` moves from 1.87 to 2.75 ns
  to 1.86 to 2.91 ns, that of ``s_axil_rdata`` from 2.03 to 2.32 ns to 2.05
  to 2.42 ns, and ``scan_out`` from ``axil_clk`` flops leaves up to 0.7 ns
  later (3.35 to 3.44 ns). The block still meets
  every port budget of the table above in both modes. A top that closed its
  hold at the block's inputs against 1.1's views must time them again with
  1.2's.
- The scan chains. Release 1.2 has 2,878 flops (3,311 in 1.1), stitched
  afresh by location in 8 chains of 359 or 360 flops. Only chain 6 passes
  from ``clk`` to ``axil_clk``, once, through a lockup latch. A pattern set
  generated for 1.0 or 1.1 does not fit and must be generated again.
- The cell counts of the netlists: 39,826 placed cells and 531,449 µm² of
  standard cells, against 42,787 and 586,918 µm² in 1.1.
- Metal fill. A trial fill of a copy of the 1.2 GDS, packed as for 1.1, met
  every density rule of the kit (runs r17 and r19), and the kit's extra DRC
  rules found nothing on the 1.2 GDS. The block's own densities before fill are within
  1 point of 1.1's, so the chip's fill must again reach inside the outline.

Release 1.3
-----------

Release 1.3 is a new layout of the 1.2 netlist. The gap at the core's west
edge in the north macro row is closed and the gaps either side of ``u_cap1``
are wider (plan.rst, Release 1.3), so that global routing no longer sends
nets round the row. It takes the place of 1.2 in the chip without a change
there. Figures are from its sign-off (run r21).

What does not change:

- the outline, the core and the die, every signal pin by name, layer,
  position and size, and the TopMetal1 straps and supply pieces: ``make
  lef-pins`` finds all 328 pin shapes of the 1.1 LEF in the 1.3 LEF;
- the keep-outs, the layers, the supplies, the power grid and the IR-drop
  shares (0.5% for the block, 2.5% for the chip). ``u_cap0`` and ``u_cap1``
  move 20.16 and 10.08 µm west inside the block, and the other macros stay;
- the RTL and the synthesis netlist, so the register map and every outcome at
  the ports are those of 1.2;
- the clock and reset ports and their rules, the port budgets and the modes.

What changes:

- Power. Sign-off's figure at the sustained workload is 31.07 mW with the
  SRAMs (30.93 mW in 1.2). The static drop is 0.047% on the worse rail
  (0.57 mV), against 0.062% in 1.2.
- Clock insertion. The tree builder kept some skew on purpose this time, so
  the registers' mean arrival after the clock pins is 30 to 60 ps later than
  in 1.2:

  .. list-table::
     :header-rows: 1
     :widths: 25 25 25 25

     * - clock
       - slow
       - typical
       - fast
     * - ``clk``
       - 1.556 ns
       - 1.024 ns
       - 0.710 ns
     * - ``axil_clk``
       - 1.575 ns
       - 0.997 ns
       - 0.683 ns

- The timing views. ``make lib-arcs`` at the slow corner, against 1.2: the
  clock-to-output of ``m_axis_tdata`` moves from 1.86 to 2.91 ns to 2.48 to
  3.38 ns, since the skew that the tree builder kept falls on the output
  registers, and ``scan_out`` leaves 0.3 to 0.4 ns later (2.32 to 2.74 ns from
  ``clk`` flops, 3.79 to 3.86 ns from ``axil_clk`` flops). The hold
  requirement of ``s_axis_tdata`` moves from 0.74 to 0.98 ns to 0.66 to
  1.07 ns, and that of the AXI4-Lite data, strobe and address inputs rises by
  0.04 to 0.10 ns, to 0.87 to 1.07 ns. ``s_axil_rdata`` leaves 2.08 to 2.47 ns
  after ``axil_clk`` (2.05 to 2.42 ns in 1.2). The block meets every port
  budget in both modes, and a top that closed its timing against 1.2's views
  must time the block again with 1.3's.
- The scan chains. The same 2,878 flops are stitched afresh by location in 8
  chains of 360 or 359 flops, and only chain 6 passes from ``clk`` to
  ``axil_clk``, once, through a lockup latch. The order of the flops changes,
  so a pattern set generated for 1.2 does not fit.
- The cell counts: 39,924 placed cells and 534,250 µm² of standard cells,
  against 39,826 and 531,449 µm² in 1.2.
- Metal fill. A trial fill of a copy of the 1.3 GDS met every density rule of
  the kit (run r21), and the kit's extra DRC rules (862) found nothing on the
  1.3 GDS.


Release 1.4
-----------

Release 1.4 is a new layout of the 1.3 netlist with 795 spare cells in 37
clusters (plan.rst, Release 1.4), so that a later functional change can be
made in the metal and via layers alone. It takes the place of 1.1 to 1.3 in
the chip without a change there. Figures are from its sign-off (run r24).

What does not change:

- the outline, the core and the die, every signal pin by name, layer,
  position and size, and the TopMetal1 straps and supply pieces (``make
  lef-pins``);
- the macros' places, the keep-outs, the layers, the supplies, the power grid
  and the IR-drop shares (0.5% for the block, 2.5% for the chip);
- the RTL and the synthesis netlist, so the register map, ``ID`` and every
  outcome at the ports are those of 1.1;
- the clock and reset ports and their rules, the port budgets and the modes.

What changes:

- Spare cells. Every spare is a fixed instance whose name begins with
  ``spare_``. ``make handoff`` writes the list (instance, cell, origin,
  orientation, cluster, clock) as ``siaya_cr_spares.txt`` beside the other
  views; the list of this release is ``doc/siaya_cr_spares.txt``, written by
  ``scripts/spare_list.py`` from the final DEF. Gate inputs sit on the
  clusters' own tie cells and outputs are open. A spare flop has its clock,
  reset and scan enable connected and sits in a scan chain, with ``D`` on a
  tie. The chip sees the spares only as cells inside the block.
- Power. Sign-off's figure at the sustained workload is 32.22 mW (31.07 mW
  in 1.3), of which 0.76 mW more clock power for the 86 spare flops, whose
  branches close while the block idles. The static drop is 0.065% on the
  worse rail (0.78 mV), inside the block's share of 0.5%.
- The scan chains: 8 chains of 370 or 371 flops, the spare flops among
  them, and chain 6 passes from ``clk`` to ``axil_clk`` once through a
  lockup latch. A pattern set generated for 1.3 does not fit. The spare
  flops shift and capture a constant 0.
- The timing views. ``make lib-arcs`` at the slow corner, against 1.1: the
  clock-to-output of ``m_axis_tdata`` is 2.12 to 2.66 ns, ``scan_out``
  leaves 1.94 to 2.35 ns after ``clk`` and 3.08 to 3.19 ns after
  ``axil_clk``, and ``s_axil_rdata`` 1.99 to 2.38 ns after ``axil_clk``.
  The hold requirement of ``s_axis_tdata`` is 0.65 to 0.93 ns. The block
  meets every port budget in both modes, and a top must time the block again
  with 1.4's views.
- The cell counts: 40,626 placed cells and 547,684 µm² of standard cells,
  of which the spares are 795 cells and 12,890 µm².

Metal-only ECO
~~~~~~~~~~~~~~

A change after tape-out is written as a patch of the sources in ``eco/``
and made with ``make eco-metal ECO_PATCH=eco/NAME.patch`` on the routed
database of the release:

1. The patch is applied to a copy of the sources, the copy is synthesized
   with the release settings, and ``scripts/eco_cones.py`` finds the changed
   cones against the routed netlist.
2. ``scripts/eco_spare_map.py`` maps the cone's gates onto the spare logic
   types and proves the mapping equal to the cone.
3. ``flow/eco_metal.tcl`` wires each gate and register into the nearest
   free spare within the reach of 300 µm, opens the outputs of the gates the
   patch replaces, takes spare delay cells and buffers for hold and fanout,
   routes the touched nets again, and checks setup and hold at both corners
   on extracted wires. It refuses, with a message and a non-zero status, a
   cone that the free spares within reach cannot hold, and it adds, removes,
   moves or resizes no instance.
4. The database is signed off with a configuration like
   ``signoff/siaya_cr_eco_metal.toml``: ``[frozen]`` keeps the base layers,
   pins and outline of the release, ``equiv`` compares the patched
   synthesis, ``rtl`` the patched RTL, and the function group runs with the
   change's own testbench.
5. The chip receives new metal and via layers of the block, new netlist and
   SPEF, and new timing views; the base layers and the LEF do not change.

A trial on release 1.4 (runs/r25_eco_metal.rst) added a sticky status bit
through 45 spares in this way, and a patch needing 16 ``axil_clk`` flops in
the register block was refused.

Release 1.5
-----------

Release 1.5 is release 1.4 with the status bit ``F_ESCAPED`` (``STATUS[10]``)
and ``ID`` version 3, made by a metal-only ECO on the 1.4 routed database
(plan.rst, Release 1.5; run r28). It drops into the chip in place of 1.4 with
the base layers of 1.4. Figures are from run r28.

What does not change:

- the base layers: every instance of 1.4 keeps its cell, place and
  orientation, fill included, and sign-off's ``[frozen]`` check holds the
  base layers, pins and outline against 1.4's DEF. The per-layer XOR of the
  GDS against 1.4's (``make release-1-5-masks``) finds changes on Metal2 to
  Metal5 and Via1 to Via4 only. Activ, GatPoly, Cont, Metal1, TopVia1 and
  TopMetal1 are equal, so the chip needs those eight masks again and no other;
- the LEF: outline, pins and straps (``make lef-pins``, 328 of 328 shapes);
- the port behaviour, apart from the two read data bits below, and the clock
  and reset ports with their rules, the modes and the port budgets;
- the supplies and the IR-drop shares: the static drop is 0.065% on the worse
  rail (0.78 mV), as at 1.4.

What changes:

- The register map. ``ID`` reads 0x4352_0304 (version 3). ``STATUS[10]`` is
  ``F_ESCAPED``, set when a loop correction takes F out of the seed span and
  cleared by writing 1 to it with ``wstrb[1]`` set, as ``LOCK_LOST`` is
  (interface.rst, Escape of F). Software that polls ``STATUS`` should start a
  new estimator run when it reads the bit set.
- The netlist, SPEF and timing views, which ``make release-1-5`` writes into
  ``build/release_1_5/handoff``. ``make release-1-5-lib-arcs`` against 1.4 at
  the slow corner: no arc or pin is added or removed, the port arcs move by
  14 ps at most (the ``s_axil_wstrb`` setup and hold, which now also load the
  new clear term), the minimum period of ``axil_clk`` rises from 6.676 to
  6.735 ns and that of ``clk`` from 7.585 to 7.634 ns. A top should read the
  1.5 views, but needs no new budget.
- Power. Sign-off's ``power_mw`` is 32.23 mW, as at 1.4 (32.22 mW). The
  workload standard-cell power is 38.155 mW and idle is 3.21% of it (1.4:
  38.146 mW and 3.19%). The new toggle flop sits on a free ``clk`` leaf
  (``clknet_leaf_11_clk``), which its spare was moved to from the tracking
  gate's branch.
- Spare cells. 42 of the 795 spares now carry logic: the five registers, 34
  gates, two delay cells and a fanout buffer. ``siaya_cr_spares.txt`` of
  1.5 gives each spare's state. After 1.5 the register block's six clusters
  hold no free inverter, so a later change there takes a NAND2 or NOR2 with
  joined inputs instead, and 14 NAND2, 5 NOR2, 2 O21AI and 10 ``axil_clk``
  flops remain there.
- Test. Five spare flops now capture live data and stay in their chains
  (8 chains of 370 or 371 flops, unchanged), so a pattern set generated for
  1.4 must be generated again.
- Fill. The chip's metal fill over the block must be redone on the eight
  changed layers.

The bench that signs off 1.5 is the patched copy of the 1.4 testbench
(``eco/release_1_5.patch``), since the locked bench checks 1.4's ``ID``.


Release 1.6
-----------

Release 1.6 is a new layout of the 1.5 function with four mends in the
estimator control, the estimator's gate and the register block's window
handshake, and ``ID`` version 4 (plan.rst, Release 1.6). It takes the place
of 1.5 in the chip. Figures are from run r30.

What does not change:

- the outline, the core and the die, every signal pin by name, layer,
  position and size, and the TopMetal1 straps and supply pieces (``make
  release-1-6-lef-pins``, 328 of 328 shapes);
- the register map but for ``ID``, the port behaviour in every case that
  interface.rst fixes, the clock and reset ports with their rules, the modes
  and the port budgets, which the block meets in both modes;
- the supply plan and the IR-drop shares, with 0.063% (0.75 mV) static drop on the worse
  rail;
- the spare cells: 795 in 37 clusters, the 14 kinds of 1.4, every logic cell
  within 300 µm of each kind (worst 277.3 µm), all free.

What changes:

- Every mask. The base layers are new, so the chip takes the 1.6 GDS whole,
  and its fill over the block must be redone.
- ``ID`` reads 0x4352_0404. A run whose input stops just after its last
  sample now completes with any ``ABORT_GAP``, a reset of either domain
  during a window access changes no twiddle entry but the one written, and a
  core reset during a window access answers SLVERR (interface.rst, Outcomes
  left free).
- The netlist, SPEF and timing views, which ``make release-1-6`` writes into
  ``build/release_1_6/handoff``. Against the 1.5 views at the slow corner no
  arc or pin is added or removed. The minimum period of ``clk`` is 7.664 ns
  (7.634 in 1.5) and that of ``axil_clk`` 6.730 ns (6.735). Input setup and
  hold and output delays move by up to 0.75 ns, the most on the single-bit
  handshake inputs (``s_axil_awvalid`` setup 0.602 ns in place of −0.144,
  ``s_axis_tvalid`` setup 1.091 ns in place of 1.428). A top must time the
  block again with the 1.6 views.
- Power. Sign-off's ``power_mw`` is 31.60 mW (1.5: 32.23). The workload
  standard-cell power is 37.34 mW and idle is 3.05% of it (1.5: 38.155 mW
  and 3.21%).
- Test. 2,981 scan flops in 8 chains of 372 or 373, stitched afresh by
  location, so a pattern set generated for 1.5 does not fit.
- Metal-only changes on 1.6 start from its database: ``make
  release-1-6-eco-metal ECO_PATCH="eco/release_1_5.patch
  eco/release_1_6.patch eco/NAME.patch"`` runs the stage in the 1.6 folder.
  This has not been tried on 1.6.

The bench that signs off 1.6 is the patched copy of the 1.4 testbench
(``eco/release_1_5.patch`` and ``eco/release_1_6.patch``), since the locked
bench checks 1.4's ``ID``.
