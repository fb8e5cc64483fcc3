r25: a trial of the metal-only ECO stage
========================================

The trial patch ``eco/f_escaped.patch`` adds a sticky ``F_ESCAPED`` status
bit (eco/README.rst) to the sources of release 1.4. ``make eco-metal
ECO_PATCH=eco/f_escaped.patch`` made it on the routed database of run r24
in the metal and via layers alone, and the result was signed off with
``signoff/siaya_cr_eco_metal.toml`` in a folder of its own. The trial is not
a release.

.. image:: r25_eco_metal.png

The 113 rerouted nets of run r25b by layer (Metal2 blue, Metal3 green, Metal4
orange, Metal5 pink) and the 49 spares used (white rings), over the start
layout, with a zoom on the change below (``make eco-metal-image``).

Runs of the stage
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - what happened
     - change that followed
   * - r25a
     - The first form of the patch compared F plus its correction with the
       span in the cycle of the update. Its cone took the top bits of the
       sum from the frequency adder's nets, and 64 spare gates far from the
       loop followed that adder. The stage stopped after the route: setup
       −4.255 ns at the slow corner, from ``frequency[1]`` through the adder
       into the toggle's spare flop.
     - the patch judges the escape one cycle later, from F and two flags
       registered beside the loop
   * - r25b
     - The patch of ``eco/f_escaped.patch``: 23 gates and 5 registers, mapped
       onto 40 spare gates and proved equal. 49 spares from 9 clusters, 113
       nets rerouted, no instance added, moved or resized. Made in 73 s, of
       which synthesis took about a minute and the stage 4 s.
     - none
   * - r25c
     - ``eco/refused_flops.patch`` (16 ``axil_clk`` flops in the register
       block): refused, the stage exiting with status 1, and nothing written.
     - none
   * - r25
     - Sign-off of r25b, ``--only logic,timing,layout,decks``: ``SIGNOFF
       PARTIAL siaya_cr-eco-metal (not signed off): 23 passed``.
     - none

The refusal of r25c, from the stage's log::

   ECO REFUSED sg13g2_nand2_1: the cone needs 59 within 300 um of 1036.4 854.8, where 20 spares lie and 20 were free
   ECO REFUSED sg13g2_sdfrbpq_1 on axil_clk: the cone needs 16 within 300 um of 1052.3 879.3, where 11 spares lie and 11 were free
   FLOW FAIL: the cone needs more spares than lie within reach

It named five other types short as well (A21OI, INV, NOR2, O21AI, XNOR2).

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - r25b
   * - new registers
     - ``u_track.u_loop.corrected`` and ``was_inside`` on the tracking
       gate's branch, ``u_core_if.f_escape_toggle`` on the free ``clk``
       branch (its spare flop moved to the leaf ``clknet_leaf_11_clk``),
       ``u_regs.f_escape_seen`` and ``f_escaped`` on ``axil_clk``
   * - spares used
     - 14 NAND2, 8 NOR2, 8 INV, 4 A21OI, 4 O21AI, 2 XNOR2, 5 flops, 2 buffers
       for fanout, 2 delay cells for hold, from clusters c11, c16, c17, c21,
       c22, c31, c32, c34 and c35
   * - farthest spare from its cell's place
     - 264.7 µm (reach 300 µm)
   * - replaced logic
     - one hold cell of the old read path of ``s_axil_rdata[10]``, opened at
       its output
   * - nets rerouted
     - 113 by the stage, 121 by sign-off's count
   * - wire length
     - 1,800,977 µm before, 1,814,088 µm after (+13,111 µm)
   * - routed length of the rerouted nets
     - 19,238 µm
   * - router DRC, antennas
     - 0, 0 (the global router found 2 antenna violations, which the
       detailed route avoided)

The stage's change report, written by ``flow/eco_metal.tcl``, lists every
spare taken, pin rewired, net rerouted and gate opened: ``r25_eco_changes.rpt``
beside this record.

Sign-off (r25) against the start (r24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r24
     - r25
   * - frozen: base layers, pins, outline
     -
     - 0 changes each
   * - cells added, moved, resized
     -
     - 0, 0, 0
   * - cells counted as removed
     -
     - 3 (the opened hold cell and two spare ties left without loads, all
       in place)
   * - setup, slow corner
     - +0.997 ns
     - +0.997 ns
   * - hold, fast corner
     - +0.103 ns
     - +0.093 ns
   * - ``power_mw``
     - 32.22 mW
     - 32.23 mW
   * - equivalence with the patched synthesis, RTL of the patched sources
     -
     - pass, pass
   * - DRC, LVS, antennas, IR drop
     - clean
     - clean, 0.065%

On the stage's own extracted timing the worst new hold path is +0.098 ns at
the fast corner, from ``window_read_data[10]`` to ``s_axil_rdata[10]``, with
two spare delay cells in front of ``f_escape_seen``.

From a clean checkout
---------------------

In the clone of run r27 (commit 7af4461), ``make eco-metal
ECO_PATCH=eco/f_escaped.patch`` made the same DEF byte for byte in 63 s, and
``eco/refused_flops.patch`` was refused again with the same seven shortages
(make's exit status 2).

What was left out
-----------------

The function group (testbench, gate simulation, coverage, mutants) was left
out with ``--only``: the locked testbench checks the 1.1 function, which the
trial changes. The patch carries its own model tests (35 pass on the patched
sources) and a testbench run ``f_escaped``. With ``tb/run.sh`` of a patched
copy, all 20 runs and the 4 gate bench runs pass on the RTL of r25b, and
``f_escaped`` fails on four wrong designs (eco/README.rst). All of these run
on the RTL; no bench ran on the ECO's routed netlist. The goals of the
configuration were not evaluated with ``--only``; the figures above stand in
for them.
