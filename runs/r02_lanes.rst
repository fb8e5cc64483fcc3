r02: choice of LANES
====================

The same RTL was synthesized and placed with ``LANES`` set to 3, 4 and 5 in a
copy of ``rtl/cr_pkg.sv``, with the flow's own outline derivation (52% at
1.5:1).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - LANES
     - synthesized cells
     - placed cells
     - core width
     - result
   * - 3
     - 33,198
     -
     - 1,725.6 µm
     - floorplan stops: the macro line needs 1,754.9 µm
   * - 4
     - 36,911
     - 40,308
     - 1,764.0 µm
     - placed, WNS +0.400 ns
   * - 5
     - 41,798
     - 45,212
     - 1,812.0 µm
     - placed

Three lanes come nearest the planned 31,000 cells, but their outline cannot
hold the two macro rows, and the throughput would be 360 Msym/s against the
480 Msym/s goal. Four lanes are kept. The placed count stays 30% over the plan;
the reasons are in plan.rst ("Sizing").
