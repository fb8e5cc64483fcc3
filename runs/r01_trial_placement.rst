r01: first placement of the full RTL
====================================

The whole RTL was synthesized at the slow corner and taken through the
floorplan, scan swap, global placement, scan stitching, repair and detailed
placement (``make synth place``). Synthesis gave 36,911 cells and 3,292
registers. Placement ended with 40,308 standard cells and six macros at 53%
utilization, and 8 chains of 411 or 412 flops with one lockup latch.

Cells per unit at synthesis
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - unit
     - cells
     - first estimate
   * - four lanes (each)
     - 3,730 to 3,790
     - 3,500
   * - ``cr_loop``
     - 2,090
     - 1,500
   * - ``cr_lock``
     - 3,860
     - 1,200
   * - ``est_power4``
     - 3,020
     - 3,000
   * - ``est_fft`` with ``est_butterfly``
     - 6,080
     - 5,500
   * - ``est_accum``
     - 3,050
     - 1,800
   * - ``est_ctrl`` and ``est_capture``
     - 630
     - 700
   * - ``cr_regs`` and ``cr_core_if``
     - 1,940
     - 2,000

Density per band after placement: estimator band 36.9% of its row area (12,085
estimator cells and 2,112 others), tracking band 43.8% (24,541 cells and 1,584
estimator cells near the band edge).

Constraint fault
----------------

The first placement (r01a) failed three endpoints on ``axil_clk`` by 5.28 ns::

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: s_axil_wready (output port clocked by axil_clk)
      3.333   11.666 ^ input external delay
      0.275   12.052 ^ _0746_/X (sg13g2_mux2_2)
      0.181   12.296 ^ _0750_/Y (sg13g2_nor4_2)
                                    -5.278   slack (VIOLATED)

The path runs from ``scan_mode`` through the reset synchronizer's bypass mux to
the AXI4-Lite ready outputs. It exists in no mode, because ``scan_mode`` is 0
in functional mode and 1 in shift. The layout stages had left ``scan_mode``
free together with ``scan_en`` so that repair would see the shift paths. We now
hold ``scan_mode`` at 0 in every stage and leave only ``scan_en`` free
(``constraints/func.sdc``). Shift mode still times the bypass paths at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - r01a
     - r01b
   * - WNS clk
     - +0.334 ns
     - +0.400 ns
   * - WNS axil_clk
     - −5.278 ns
     - +1.895 ns
   * - failing endpoints
     - 3
     - 0

Worst path on clk
-----------------

The worst path is the 16APSK phase detector in cycle 4, from the rotator's
output register through the two squares, the ring compare, the weight select
and the error register, at +0.400 ns against the 0.42 ns placement margin of
the technology set-up::

   Startpoint: u_track.g_lane[1].u_lane.u_rotator.y_q[5]
   Endpoint: u_track.g_lane[1].u_lane.u_detector.error[8]
      7.321   data arrival time
      7.721   data required time
      0.400   slack (MET)

The next paths are the butterfly's difference sum (+0.434 ns) and the other
detector bits. The SRAM read paths are not among the worst at placement,
because the read flops sit at the macro pins. Hold, the fast corner and the
clock tree are not judged at this stage.
