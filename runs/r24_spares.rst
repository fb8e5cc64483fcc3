r24: spare cells of release 1.4
===============================

Release 1.4 keeps the 1.3 netlist, outline, macros, pins and straps, and the
floorplan stage adds 795 spare cells in 37 clusters before global placement
(plan.rst, Release 1.4). Run r24 is the layout of commit 28242aa from the
unchanged synthesis netlist, and its sign-off.

.. image:: r24_spare_map.png

The clusters over the placed cells of r24 (``make spare-map``): numbered
squares, with a magenta ring where a cluster also holds two ``axil_clk``
flops. The second grid shows as the staggered clusters 28 to 36 in the
tracking band and 30 to 35 in the estimator's control.

Trial layouts
-------------

Each trial is a whole layout from the same synthesis netlist, in a folder of
its own. These decided the present form:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - what happened
     - change that followed
   * - r24a
     - 37 clusters of 20 cells (2 NAND2, 2 INV), flops on the free ``clk``
       branch. Routed clean at +0.704 ns (flow), every cell within 276.8 µm
       of each kind. The review found the flops' reset on the tie-high net of
       the flops without a reset, and the free branch's sinks doubled (idle
       power about +88%, estimate).
     - mix and grid changed (r24b), flops moved (r24c)
   * - r24b
     - 4 NAND2 and 1 INV a cluster, once the 1.1 cone mapped onto the spare
       types came out 27 of 52 NAND2; 35 clusters, 750 spares. Routed clean at
       +0.822 ns. Sign-off ``--only logic,timing,layout,decks``: all 22
       checks passed (structure, equivalence, RTL, crossings, DRC, LVS and the
       rest), with no entry for the spares.
     - none for sign-off
   * - r24c
     - ``clk`` spares on the root gates' branches, reset from the
       synchronizer (623 flops). Routed clean at +0.790 ns. The idle-power
       step on placement estimates: idle 3.14% of the workload, the workload
       38.45 mW (estimate) against the own goal of 38.28 mW.
     - none; the workload is measured on extraction in r24
   * - r24d
     - the centre left out in the register block is placed after a search in
       rings clear of the keepouts: 37 clusters, 795 spares.
     - committed; r24 is the same DEF
   * - r24
     - the layout of the committed flow, byte for byte r24d. Sign-off
       ``SIGNOFF OPEN``: 28 passed, open the area and cell goals. Recorded.
     - none

Reach
-----

``make spare-reach`` on the final layout, Manhattan from cell centre to
cell centre, against the 300 µm of the plan:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - kind
     - spares
     - cells served
     - maximum
     - 95th percentile
   * - ``nand2_1``
     - 148
     - 39,828
     - 254.2 µm
     - 191.9 µm
   * - ``nor2_1``
     - 74
     - 39,828
     - 261.8 µm
     - 193.4 µm
   * - ``a21oi_1``, ``o21ai_1``, ``xnor2_1``
     - 37 each
     - 39,828
     - 270.1 to 275.6 µm
     - 195.2 to 195.6 µm
   * - ``inv_1``, ``mux2_1``, buffers, delay cell, clock gate
     - 37 each
     - 39,828
     - 261.4 to 272.3 µm
     - 195.8 to 196.7 µm
   * - ``sdfrbpq_1`` on ``clk``
     - 74
     - 39,828
     - 265.1 µm
     - 192.0 µm
   * - ``sdfrbpq_1`` on ``axil_clk``
     - 12
     - 996 (``u_regs``)
     - 178.7 µm
     - 154.8 µm
   * - ``tielo``
     - 154
     - 39,828
     - 277.3 µm
     - 194.9 µm

Within 300 µm of the register block's centre (1,089, 846 µm) lie 7 clusters
with 28 NAND2, 12 NOR2, 6 each of INV, A21OI, O21AI and XNOR2, 7 delay cells,
12 buffers, 12 ``clk`` and 10 ``axil_clk`` flops. The 1.1 change mapped onto
the spare types needs 27 NAND2, 8 NOR2, 7 INV (one as a stand-in), 4 A21OI,
4 O21AI, 2 XNOR2, 7 delay cells and 3 flops, so a change of that size in the
register block fits with almost no NAND2 to spare.

Release 1.3 against release 1.4
-------------------------------

Sign-off figures unless noted, 1.3 from run r21 and 1.4 from run r24:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.3 (r21)
     - 1.4 (r24)
   * - standard-cell area
     - 534,250 µm²
     - 547,684 µm², of which spares 12,890
   * - standard-cell area without the spares
     - 534,250 µm²
     - 534,794 µm²
   * - placed standard cells
     - 39,924
     - 40,626, of which spares 795
   * - ``power_mw``
     - 31.07 mW
     - 32.22 mW
   * - clock power within ``power_mw``
     - 4.30 mW
     - 5.06 mW
   * - standard-cell power at the workload (idle-power step, typical, run
       r26 for 1.4)
     - 36.61 mW
     - 38.15 mW, of which the clock tree 5.88 (4.83 in 1.3) and the spares
       0.43
   * - idle, share of the workload
     - 3.13% (1.15 mW)
     - 3.19% (1.22 mW)
   * - leakage
     - 8.01 µW
     - 8.21 µW
   * - setup, slow corner
     - +0.987 ns
     - +0.997 ns
   * - hold, fast corner
     - +0.099 ns
     - +0.103 ns
   * - clock skew, mean latency (slow)
     - 0.378 ns, 1.606 ns
     - 0.242 ns, 1.504 ns
   * - static IR drop, worse rail
     - 0.047%
     - 0.065%
   * - wire length
     - 1,773,859 µm
     - 1,800,977 µm (+1.5%)
   * - global-route use in the tracking band (150 to 1,660 by 790 to
       1,180 µm), own ``scripts/band_congestion.py``
     - 45.1%, 506 gcell-layers at 90% or more, none over
     - 45.3%, 471 at 90% or more, none over
   * - scan chains
     - 8 of 359 or 360 flops
     - 8 of 370 or 371 flops (86 spare flops)

The spares cost 2.4% of the standard-cell area and 2.0% of the cells. Without
them the layout is 1.3's within the spread between layouts of one netlist.
The spare flops sit on the root gates' branches, which are open while the
block tracks and estimates, so the workload draws 1.54 mW more (4.2%), most
of it in the larger tree and the flops' clock pins, and stays under the own
goal of 38.28 mW by 0.14 mW. Idle power rises by 6%, within the 15% that the
plan allows, since the gated branches close while the block idles. The tree
builder balanced the larger branches with less skew than in 1.3.

What was not run
----------------

The own checks of ``make signoff`` on this layout (RC correlation, idle
power on extraction, stage margins and the rest) are recorded with the
rebuild from a clean checkout (run r26). ``make eco`` (the functional ECO of 1.1) was not
run on a 1.4 layout.
