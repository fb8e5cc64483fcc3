r11: the functional ECO of release 1.1
======================================

Release 1.1 adds the sticky ``LOCK_LOST`` bit and ``ID`` version 2
(change_1_1.rst) as an ECO on the routed database of release 1.0. The patch in
``eco/`` is applied to a copy of the sources, the copy is synthesized with the
release settings, and ``flow/eco.tcl`` edits ``build/pnr/final.odb`` in one
session of the router (``make eco``). The RTL and scripts of release 1.0 are
unchanged, so ``make`` still builds the 1.0 database.

Cones
-----

``scripts/eco_cones.py`` simulated both netlists on 1,048,576 random patterns
in 43 s. Two endpoints changed, the ``D`` inputs of ``s_axil_rdata[8]`` and
``s_axil_rdata[9]``, and three registers are new::

   changed endpoint u_regs.s_axil_rdata[8]/D
   changed endpoint u_regs.s_axil_rdata[9]/D
   new register u_core_if.lock_loss_toggle$_DFFE_PN0P_
   new register u_regs.lock_loss_seen$_DFF_PN0_
   new register u_regs.lock_lost$_DFFE_PN0P_
   copied 28 gates and 3 registers, 52 cone inputs taken from the routed netlist

A first patch wrote the loss flag from the comparison itself. Synthesis had
merged that comparison into complex gates of 1.0, so no routed net carried it
and the cone reached back through the gap counter and the comparator (36
gates). The flag is now the lock flop's own next value at a window end, which
the 1.0 netlist carries on the flop's ``D`` pin, and its cone is three gates.
The lock flop itself changed its inferred kind (``$_DFFE_PP0P_`` to
``$_DFF_PP0_``), so registers are now paired by their RTL name.

Runs of the ECO stage
---------------------

The stage takes 6 s. These runs decided its present form:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - what happened
     - change that followed
   * - r11a
     - The chain tracer of the flow stopped after 316 flops of chain 0: on the
       routed database a link runs through an inverter pair and several hold
       buffers.
     - ``flow/scan_trace.tcl`` follows any number of buffers and inverters;
       the floorplan check uses it too.
   * - r11b
     - Hold failed by 0.159 ns at the fast corner from the toggle to its
       sample, and by 0.103 ns from ``lock_lost`` to ``scan_out[5]``. Two
       nets went to 9 loads against the limit of 8, one of them a clock leaf
       that the lockup latch had joined.
     - Delay cells on new nets only, round by round, until no new path is
       short of the flow's 0.1 ns margin. A full net hands the new load and
       its nearest old one to a new buffer. The latch takes a free leaf.
   * - r11c
     - Clean: 0 router DRC markers, 0 antenna violations, 0 wiring and
       placement faults. Seven delay cells, two fanout buffers.
     - none
   * - r11
     - Sign-off of the ECO's configuration on r11c with the patched bench,
       recorded (below).
     - none

The frozen check of the first sign-off run on r11c failed on its placement
and clock-tree items, since the 21 removed cells and the 4 new clock sinks
were not yet listed. ``scripts/eco_frozen.py`` now writes that list from the
ECO's change report, and ``make signoff`` holds the committed list to it.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - r11
     - bound (estimate before r11a)
   * - cells added
     - 42
     - 80
   * - cells removed
     - 21
     - 40
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 141
     - 200

The 42 new cells are 28 gates, 3 scan flops, 7 delay cells, 2 fanout buffers,
and a lockup latch with its tie cell. The 21 removed are the 16 gates of the
old read multiplexer of bits 8 and 9 and 5 hold buffers on its inputs. Fill is
left out of sign-off's figures: the ECO took out 75 fill cells under new
cells, put back 73,234 in their places and drew 95 new ones in the gaps.

The three flops joined the shortest chains. The toggle went to chain 4 after
``u_track.u_lock.window_count[5]``, ``lock_loss_seen`` to chain 6, which holds
every ``axil_clk`` flop of 1.0, and ``lock_lost`` to the end of chain 5 behind
a new lockup latch. The chains went from four of 414 and four of 413 to seven
of 414 and one of 413, and chains 5 and 6 cross from ``clk`` to ``axil_clk``
once each.

Timing before and after
-----------------------

Sign-off figures, 1.0 from run r09 and 1.1 from run r11. The new paths are
from the flow's own timing of the ECO database, with extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - 1.0
     - 1.1
   * - worst setup: accumulation SRAM read into ``read_data``
     - +0.869 ns
     - +0.869 ns
   * - worst hold: output hold in shift
     - +0.065 ns (``m_axis_tdata[8]``)
     - +0.052 ns (``lock_lost`` to ``scan_out[5]``)
   * - setup into ``lock_loss_toggle`` (the lock comparison)
     - none
     - +0.834 ns (flow)
   * - hold into ``lock_lost``, ``lock_loss_seen``
     - none
     - +0.091, +0.172 ns (flow, fast)

The new worst hold path is the end of chain 5: ``lock_lost`` now drives
``scan_out[5]``. The ECO pads it to the flow's margin in functional timing,
and sign-off's shift mode finds 0.052 ns of it left.

What was not tried
------------------

A metal-only ECO is not possible: release 1.0 holds no spare cells. The ECO's
shift-mode hold is padded in functional timing only, since the flow reads one
mode.
