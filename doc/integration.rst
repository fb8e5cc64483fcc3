Integration notes
=================

Siaya-CR is delivered as one hardened block, ``siaya_cr``, for the two slices
of the demodulator (one per polarization). These notes give what the chip top
needs to place, connect, time and power it. Ports and registers are specified
in interface.rst.

Outline and pins
----------------

The die is 1,784.16 × 1,198.26 µm with a core of 1,764.00 × 1,175.58 µm (run
r01). The outline is fixed at RTL freeze and may move slightly until then.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - pins
     - edge
     - notes
   * - ``s_axis_*``, ``scan_in[7:0]``
     - west
     - from timing recovery
   * - ``m_axis_*``, ``scan_out[7:0]``
     - east
     - to the demapper
   * - ``s_axil_*``
     - north
     - from the register fabric
   * - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``
     - north, middle
     -
   * - ``scan_en``, ``scan_mode``
     - north
     -

Signal pins are on Metal3 (west and east edges) and Metal4 (north edge).
Signals inside the block use Metal1 to Metal5. The supply grid uses Metal5 and
TopMetal1, and the supply pins ``VDD`` and ``VSS`` are TopMetal1 straps. The
block uses no TopMetal2, which belongs to the chip: the top joins the block's
TopMetal1 straps from TopMetal2.

Clocks and resets
-----------------

``axil_clk`` must be ``clk`` divided by two from the same source, with its
rising edges on every other rising edge of ``clk``. Every crossing inside the
block is timed as a synchronous path, so the top must declare the clocks as
related and deliver each ``axil_clk`` rising edge to its pin within 0.3 ns of
the matching ``clk`` edge at the ``clk`` pin, in either direction, at every
corner. The block's constraints add these 0.3 ns to the uncertainty of every
path between the two clocks. The block's own skew target (0.6 ns) covers only
its trees.

Both resets are active low and may change at any time. The block samples each
of them with two-stage synchronizers in both clocks, so a reset takes effect
at the second clock edge after it falls and ends at the second edge after it
rises. Both clocks must run while either reset is low, and a reset must stay
low for at least two ``axil_clk`` cycles (33.3 ns).

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - counted from
   * - ``s_axis_*`` inputs
     - 3.3 ns after ``clk``
     - the mean clock arrival at the block's registers
   * - ``m_axis_*`` outputs
     - 3.8 ns before ``clk``
     - the same
   * - ``s_axil_*``
     - 9.2 ns of the 16.666 ns ``axil_clk``
     - the same
   * - other inputs and outputs
     - 40% of the period
     - the same
   * - scan ports, shift mode
     - 16 ns of 40 ns
     - the tester clock

Drivers assumed at the inputs are ``sg13g2_buf_4`` (``sg13g2_buf_2`` on the
AXI4-Lite inputs), and loads are 10 fF, 20 fF on ``m_axis_*`` and 30 fF on
``s_axil_*``.

Power
-----

IR drop is budgeted at 3% (36 mV) per rail inside the block. The chip's own
drop to the block's TopMetal1 pins comes on top and is shared out between the
levels.

Test
----

Scan shift runs at 25 MHz with both clock ports driven by the tester clock,
``scan_en`` and ``scan_mode`` high. Eight chains of 411 or 412 flops connect
``scan_in[i]`` to ``scan_out[i]``. In functional use ``scan_en`` and
``scan_mode`` must be tied low. ``scan_out`` then shows the last flop of each
chain, which may be a datapath flop without reset, so it has no defined value
in functional mode and must not be used there.
