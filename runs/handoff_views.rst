Hand-off views of the routed block
==================================

The chip takes ``siaya_cr`` from the repository alone, so ``make handoff`` now
builds every view from the routed database of runs r06 to r08
(``build/pnr/final.odb``, its DEF ``final.def``) and the GDS made from it, and ``make handoff-check``
reads each view once as the chip will. Nothing here changes the layout. Every
figure below is from ``build/`` on this machine, with the stamps of the layout
stages current, run at four threads while a sign-off run went on beside it.

Views
-----

``flow/handoff.tcl`` runs seven sessions. In the layout tool the first writes
the LEF and both netlists, and each of five others one corner's Liberty or one
mode's SDC. The extraction runs in OpenROAD from ``final.def``, as sign-off
extracts. The GDS and the two cell lists are copies.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - made by
     - size
   * - ``siaya_cr.gds``
     - copy of ``final.gds``
     - 53.5 MB
   * - ``siaya_cr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - 122 kB
   * - ``siaya_cr.v``, ``siaya_cr_pg.v``
     - ``write_verilog``, the second with ``-include_pwr_gnd``
     - 8.9 MB, 10.2 MB
   * - ``siaya_cr_{slow,typ,fast}.spef``
     - one nominal extraction in OpenROAD, capacitance unit 1.12, 1 and 0.88 pF
     - 57.1 MB each
   * - ``siaya_cr_{slow,typ,fast}.lib``
     - ``write_timing_model`` on the corner's SPEF, func SDC without drivers
     - 0.95 MB each
   * - ``siaya_cr_{func,shift}.sdc``
     - ``write_sdc`` with the three corners' parasitics loaded
     - 140 kB each
   * - ``logic_cells.txt``, ``clock_cells.txt``
     - copies from ``build/tech``
     - 3.6 kB, 0.7 kB

``final.gds`` already holds the cell and SRAM layouts, because the GDS merge
reads the kit's GDS for every cell of the DEF and stops if one is missing. The
check below confirms it on the hand-off copy.

The capacitance units follow sign-off's own SPEF files, which carry
``*C_UNIT 1.12 PF`` at the slow corner and ``*C_UNIT 0.88 PF`` at the fast
one. ``corner_cap_scale`` in ``flow/common.tcl`` gives the fast corner 0.795
of the slow one, that is 0.89 of nominal, one point away. The estimates of the
flow keep that figure, and the views take sign-off's.

Commands and times::

   make handoff                  31 s from an empty build/handoff (16 s of it extraction), 0.5 s when current
   make handoff-check            92 s (86 s of it in the ten SDC sessions)
   make handoff-check-selftest   40 s

The sessions of ``make handoff`` took 3 s each for the physical views and the
three models and 1 to 3 s for each SDC.

What failed and what was fixed
------------------------------

The script at the start of this work wrote one SPEF at nominal, extracted the
same nominal parasitics for every Liberty corner, read the SDC before any
parasitics and made no netlist with supplies and no cell lists. Its SDC
therefore counted the port budgets from registers chosen on unloaded wires
(``u_track.u_lock.coherence_sum[24]$_DFF_PP0_`` for ``clk``). Timed against
the committed SDC in the layout tool, it moved the ``s_axis_`` setup slack at
the slow corner from 1.108 to 1.215 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - before
     - now
   * - SPEF
     - one file, nominal
     - maximum RC, nominal and minimum RC
   * - parasitics of the Liberty corners
     - nominal for all three
     - the corner's SPEF
   * - SDC
     - func only, read with no parasitics
     - func and shift, read with the three corners' parasitics
   * - netlist with supply pins, cell lists
     - none
     - written and copied
   * - a missing or empty view
     - listed by ``ls -l``
     - fails ``make handoff``
   * - ``s_axis_`` setup slack, slow corner, against 1.108 ns with the
       committed SDC
     - 1.215 ns
     - 1.108 ns

The first SPEF was the layout tool's own extraction of ``final.odb``. It held
3.4% more capacitance in total than sign-off's extraction of ``final.def``
(median net +2.8%), and timed flat with it the fast-corner hold slack read
0.080 ns, against 0.067 ns on sign-off's SPEF. The Liberty views inherited that
difference. The extraction now runs in OpenROAD from the DEF with the same
rules and via resistances as sign-off, and the typical SPEF equals sign-off's
file but for its header lines. The figures below are from these views.

The first SDC written with all three corners loaded named the slow library in
each of its 160 ``set_driving_cell`` lines
(``-library sg13g2_stdcell_slow_1p08V_125C``). Read at the fast corner, such a
copy stops at ``[ERROR STA-0115] library 'sg13g2_stdcell_slow_1p08V_125C' not
found``. The script takes the option out, and the SDC check reads each SDC at a
corner of its own.

The first port comparison ran in the layout tool's timer. Top and flat block
agreed, but the flat block read hold at the fast corner as::

   m_axis_ outputs  hold  -0.002 ns
   scan_out         hold  -0.018 ns

against +0.096 and +0.080 ns in openroad, which sign-off uses. For an output
delay the two timers take a reference pin's early and late arrival the other
way round, and that pin's two arrivals lie 98 ps apart at the fast corner. The
timing checks now run in openroad. In the layout tool the SDC's procedure also
counts the SRAM clock pins among the registers when it picks a reference pin,
and at the fast corner alone it picked ``u_est.u_bank1.u_macro/A_CLK``. With
three corners loaded it picks flops, and ``flow/handoff.tcl`` stops if a
reference pin ever lies on a macro. tools/README.rst has the details.

The first SDC check allowed 5 ps and failed at the typical corner::

   func typ: axil_clk min 0.217 ns against 0.208 ns
   func typ: s_axil_rdata[2] hold differs by -9.4 ps

A session that reads the committed SDC picks its own register for each corner,
and at the typical corner it took ``u_regs.sp_address[1]$_DFFE_PP0P_`` for
``axil_clk``. The check now allows 1 ps plus the difference of the two
registers' clock arrivals, which it measures in both sessions.

Two smaller faults of our own scripts were fixed on the way. The openroad
sessions first ran on four cores each, since ``flow/common.tcl`` sets the
timer's threads from ``PNR_THREADS`` and not from ``-threads``, and the GDS
check first compared every cell's own pins, which took four minutes. The
sessions now get ``PNR_THREADS=1``, and the GDS check reads the block cell's
own shapes only.

Checks
------

``make handoff-check`` ran seven steps::

   PASS  views (0 s): HANDOFF PASS: 14 views
   PASS  top (0 s): TOP PASS: build/handoff_check/siaya_cr_top.v
   PASS  pins (1 s): PINS PASS: 291 ports agree in LEF, netlists, Liberty and database, antenna data as the kit's LEFs give
   PASS  floorplan (0 s): FLOORPLAN PASS: block placed at {50.4 50.4 1834.56 1248.66}, 291 nets routed to its pins
   PASS  gds (3 s): GDS PASS: siaya_cr at (50.40, 50.40) in build/handoff_check/siaya_cr_top.gds, outline and 293 pins agree with the LEF
   PASS  sdc (86 s): SDC PASS: 5 mode and corner pairs agree within 1 ps and the reference pins' difference
   PASS  timing (1 s): PORTS PASS: 3 corners, judged groups within 25 ps and no port over 10 ps better at the top; table build/handoff_check/port_slacks.tsv

The top netlist is made from the LEF's pins (30 ports, 291 bits) and holds
one instance ``u_block``. Its die is 1,884.96 × 1,299.06 µm, the block's outline
with a margin of 50.40 µm on each side, which keeps the block on both track
pitches. The block is placed at (50.40, 50.40) as a fixed macro, the top's pins
are placed by wire length, ``check_placement`` reports nothing, and the global
route on Metal2 to Metal5 reaches the pin shape of every one of the 291 nets.
No net's guides span more than 70.6 µm in width and height together.

KLayout places the block's cell at the same point in a new top cell and
compares the LEF with the GDS:

::

   cells: 60 masters in the netlist, 102 cells under siaya_cr, 60 with Activ, 0 missing, 0 empty
   outline: LEF (50.4,50.4;1834.56,1248.66), GDS (50.4,50.4;1834.56,1248.66) in the top cell
   pins: 293 LEF pins with 328 shapes, 328 GDS pin shapes, 293 GDS labels

The layout tool writes the antenna data itself, in LEF 5.8 form
(``ANTENNAGATEAREA 0.213200 LAYER Metal3 ;`` after ``ANTENNAMODEL OXIDE1``),
so no script of ours adds it. The check computes each port's gate and
diffusion area over the database's connectivity, with each cell pin's area
taken from the kit's cell and SRAM LEFs, and finds every value equal. The
router platform's cell LEF, which the database holds, differs from the kit's
only in its bus characters, so the database's own sums agree too. 156 inputs
carry gate area, 131 outputs the diffusion area of their driver, and the four
unread address bits carry none. The ports agree in the LEF, both netlists, the
three models and the database, and each model carries its corner's voltage and
temperature.

The SDCs were read with ``/opt/signoff/sdc.tcl`` hidden behind an empty folder,
in a mount namespace of their own, and timed against the committed SDCs on the
same netlist and SPEF:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - largest difference
     - allowed
   * - func
     - slow
     - +2.7 ps (``axil_clk`` hold)
     - 3.7 ps
   * - func
     - typical
     - +9.4 ps (``axil_clk`` hold)
     - 10.4 ps
   * - func
     - fast
     - 0
     - 1.0 ps
   * - shift
     - slow
     - +2.7 ps (``axil_clk`` hold)
     - 3.7 ps
   * - shift
     - fast
     - 0
     - 1.0 ps

Port slacks at the top
----------------------

The top reads the block as one cell of its Liberty, with the func SDC's
clocks, drivers, loads, derates and port budgets (3.3 ns in on ``s_axis_``,
3.8 ns out on ``m_axis_``, 9.2 ns on ``s_axil_``). The budgets count from the
reference register's clock arrival, so at the top each is moved by that
arrival from the flat run (late for ``-max``, early for ``-min``). The flat
block is the hand-off netlist with the corner's SPEF and the hand-off SDC.
Worst slack of each group, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - port group
     - setup, flat
     - setup, top
     - difference
     - hold, flat
     - hold, top
     - difference
   * - ``s_axis_`` inputs
     - 1.036 ns
     - 1.034 ns
     - −2.1 ps
     - 0.210 ns
     - 0.210 ns
     - −0.4 ps
   * - ``m_axis_`` outputs
     - 2.877 ns
     - 2.876 ns
     - −1.6 ps
     - 0.083 ns
     - 0.083 ns
     - +0.3 ps
   * - ``s_axil_`` inputs
     - 5.208 ns
     - 5.206 ns
     - −2.0 ps
     - 0.098 ns
     - 0.097 ns
     - −1.1 ps
   * - ``s_axil_`` outputs
     - 4.889 ns
     - 4.889 ns
     - −0.1 ps
     - 0.237 ns
     - 0.237 ns
     - −0.2 ps

The other corner of each check and the typical corner agree as closely, and no
group differs by more than 2.7 ps (``s_axil_`` inputs, hold, slow corner). The
check fails a group over 25 ps and any port that reads more than 10 ps better
at the top.

Two differences exceed a few tens of ps, and neither sets a group's worst
slack.

- Hold of ``s_axil_awvalid``, ``s_axil_arvalid`` and ``s_axil_wvalid`` reads
  30 to 35 ps worse at the top at the slow corner (up to 22 ps typical, 15 ps
  fast). Each of these inputs reaches many registers, and the model keeps one
  hold arc per pin, made of the shortest data path and the latest capture
  clock among them. The error is pessimistic.
- Setup of ``rst_n`` and ``axil_rst_n`` reads 1.27 ns better at the top at the
  slow corner (0.80 typical, 0.54 fast). Inside the block these ports
  are bounded by ``set_max_delay -ignore_clock_latency`` to the first stages of
  their synchronizers, which Liberty cannot express, so the model times them as
  setup to the clock pin and gains the clock's insertion delay. The chip must
  keep their budget (40% of the period) without the model's help. They are
  reported and not judged, like the scan ports.

Self-test
---------

``make handoff-check-selftest`` makes a faulty copy of the views for each check
and needs exit 1 with the check's own finding::

   PASS, views rejected empty-spef: HANDOFF FAIL: empty view .../siaya_cr_typ.spef
   PASS, pins rejected antenna: pin s_axis_tvalid: ANTENNAGATEAREA 0.426400, its net reaches 0.213200 um2 of gate in the kit's LEFs
   PASS, floorplan rejected pin-inside: CHECK FAIL: global route: GRT-0116
   PASS, gds rejected pin-moved: pin s_axis_tvalid: no GDS pin shape on Metal3 at (50.4,966.28;51.12,966.48)
   PASS, sdc rejected sdc-source: CHECK FAIL: session handoff_func_fast ended with 1:
   PASS, timing rejected lib-port: CHECK FAIL: session top_fast ended with 1:

The pin moved 200 µm into the block could not be routed, which shows that the
top's router honours the LEF's obstructions. The SDC that sources the procedures
stops at ``couldn't read file "/opt/signoff/sdc.tcl"``, and the Liberty without
``s_axis_tvalid`` stops the top at the link check
(``1 pins of the block are not in its Liberty``).

Not checked
-----------

- The Liberty area is the cells' area (1,895,564 µm²), not the outline's
  (2,137,888 µm²).
- Detailed routing of the top's nets, the chip's TopMetal2 connection to the
  block's supply straps, LVS with ``siaya_cr_pg.v`` and DRC or antenna checks
  of a top GDS were not run.
- Only the func mode has Liberty views. The shift SDC was compared at the slow
  and fast corners, not the typical one.
