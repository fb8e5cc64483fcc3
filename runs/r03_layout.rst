r03: clock tree, routing and finish
===================================

First run of the stages after placement (``make finish gds clock-report``),
four threads, on the current placement, with the port buffers, root gates and
crossing balance described in the flow scripts. The flow's own figures use
placement or global-route estimates up to ``4_groute`` and the extraction
rules' nominal corner after detailed routing. Sign-off's are from
``signoff run --only placement,macros,grid,routing,antenna,slack,clocks,electrical``
and ``--only drc,lvs`` on ``final.def`` and ``final.gds``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 12 40

   * - stage
     - time
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
     - notes
   * - 3_cts
     - 42 s
     - +0.703
     - +0.234
     - +0.100
     - tree 25 s, 639 tree cells; 6 buffers at the axil_clk root; 282 port buffers
   * - 4_groute
     - 33 s with 5_route
     - +0.366
     - +0.198
     - +0.080
     - −0.228 before repair; at most 2 gcell edges one track over the adjusted capacity, none short of tracks
   * - 5_route
     -
     - +0.824
     - +0.206
     - +0.102
     - detailed route 9 s, 0 DRC markers, 0 antenna violations after the router's cure (73 found, 1 diode); routed hold repair 5 s
   * - 6_final
     - 8 s
     - +0.824
     - +0.206
     - +0.102
     - 74,050 fill cells (no decap)
   * - GDS
     - 15 s
     -
     -
     -
     - KLayout merge, every cell with its kit layout
   * - clock report
     - 6 s
     -
     -
     -
     - all limits met at slow, typical and fast

TNS is 0 at every stage after repair. Wire length 1,879,928 µm, 305,555 vias.

Clocks on the final layout
--------------------------

Skew is the spread of the pins' mean arrivals; insertion is the latest late
arrival (``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - clock
     - skew slow
     - skew typ
     - skew fast
     - insertion slow
     - insertion fast
     - pins
   * - clk
     - 0.252
     - 0.157
     - 0.114
     - 1.501
     - 0.655
     - 3,056
   * - axil_clk
     - 0.063
     - 0.042
     - 0.026
     - 1.594
     - 0.694
     - 246

Between the clocks, on the register paths that cross, the capture register's
mean arrival less the launch register's lies within +0.117 and −0.180 ns at
the slow corner.

Sign-off
--------

Placement, macros, grid, routing (0 router violations), antenna, electrical,
slack and clocks pass; drc (with the extra rules) and lvs pass on the merged
GDS. Setup slack +0.846 ns (slow), hold slack +0.087 ns (fast) and +0.241 ns
(slow), clock skew 0.135 ns and latency 1.506 ns as sign-off measures them,
42,008 placed cells, utilization 54.4%.

What the run changed
--------------------

- The first sign-off run failed port_buffers: 109 outputs sat on their
  registers and s_axis_tvalid fed four clock gates directly. The tree stage
  now buffers the ports first.
- Global routing at 0.65, 0.5 and 0.15 of Metal2, Metal3 and above overflowed
  the 20 µm gaps between the north macros by up to 328 tracks; 0.3 on Metal2
  and Metal3 and 0.1 above cleared it. Region adjustments in the gaps took
  capacity away rather than giving it back and were dropped.
- An incremental global route after the repair left one or two edges a track
  over the adjusted capacity; the stage routes anew instead, and lets an edge
  stand at most two tracks over.
- Hold at the SRAM inputs fell from 0.100 ns to 0.04 to 0.06 ns between the
  global-route estimate and extraction; the route stage repairs on extracted wires when hold
  is under the margin, padding only the ends that miss it (12 buffers, where
  padding every end took 555).
