r08: outline goal, the kit's extra rules and the worst paths
============================================================

The specification's limits now hold the outline fixed at RTL freeze as a goal
(die area at most 2,137,900 µm²). We copied the locked limits and rebuilt
everything from an empty build folder with ``make signoff`` at commit 31b9fd2.
The layout is the one of runs r06 and r07, with the same figures. Everything
below comes from that build, unless a section says otherwise.

Sign-off
--------

``signoff run`` took 990 s and ended::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS siaya_cr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The new goal reads ``die_area_um2`` 2,137,887.56 µm² (1,784.16 × 1,198.26 µm)
against 2,137,900, so the outline meets it with 12 µm² to spare. Setup holds by
+0.869 ns at the slow corner and hold by +0.065 ns at the fast corner. Every own
check of ``scripts/signoff.sh`` passed.

The kit's extra DRC rules
-------------------------

The main configuration leaves the kit's extra rules out, as sign-off allows for
a design of over 10,000 cells. We ran them once on the final GDS, in the
variant ``signoff/siaya_cr_extra.toml`` (the same settings with
``extra_rules = true``), with ``--only drc`` and its own output folder, while
the main run went on:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - run
     - rules
     - time
     - markers
   * - main rules (``signoff run``, r08)
     - 590
     - 672 s
     - 0
   * - main and extra rules (``siaya_cr-extra``)
     - 862
     - 1,412 s
     - 0

The extra rules found nothing, so the flow did not change. The SRAMs are the
kit's and are checked as black boxes. Density was not checked, because the
chip fills the block (below).

Metal fill and density
----------------------

The block is not filled. The kit's density windows span the block's edge and
the TopMetal2 to be filled is the chip's, so the chip draws fill once on the
merged GDS and runs the density rules there. ``scripts/layer_density.py``
measured the unfilled block's densities on this GDS in 3.6 minutes. Every
metal layer lies below the kit's global minimum (Metal1 25.3%, Metal2 to
Metal5 10.7% to 18.2%, TopMetal1 7.7%), and Activ is at 31.8% against 35%. The
full table and the chip's duties are in integration.rst.

Worst paths after extraction
----------------------------

``make worst-paths`` lists the ten worst setup endpoints at the slow corner and
hold endpoints at the fast corner, over both modes, as sign-off timed them.

.. list-table:: Setup, slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 8 12 40 40

   * - rank
     - slack
     - start
     - end
   * - 1 to 6
     - +0.869 to +0.872
     - ``u_est.u_accum.u_macro/A_DOUT[5..10]``
     - ``u_est.u_accum.read_data[5..10]``
   * - 7 to 10
     - +0.908 to +0.911
     - ``u_est.u_accum.u_macro/A_DOUT[0,1,3,4]``
     - ``u_est.u_accum.read_data[0,1,3,4]``

All ten are the read of the accumulation memory (``RM_IHPSG13_2P_512x32``)
into its capture register, inside ``u_est``. The macro's clock-to-output is
6.91 ns of the 8.333 ns period, after one buffer of 0.11 ns, a setup time of
0.32 ns and 0.25 ns of uncertainty. The macro is clocked 4 ps later than the
flops. The next families are the two capture buffers' reads (+1.000 and
+1.060 ns), ``s_axis_tvalid`` to the estimator's gate enable (+1.099 ns) and
the butterfly (+1.333 ns). The loop's carry chains start at +1.459 ns. If margin
were needed, we would first clock the three macros earlier than their capture
flops, since every macro input holds at least 3.68 ns of setup slack,
and then move the compare that follows the capture register.

.. list-table:: Hold, fast corner (1.32 V, −40 C)
   :header-rows: 1
   :widths: 8 12 10 35 35

   * - rank
     - slack
     - mode
     - start
     - end
   * - 1
     - +0.065
     - shift
     - ``u_track.m_axis_tdata[8]``
     - port ``m_axis_tdata[8]``
   * - 2
     - +0.067
     - shift
     - ``u_track.u_lock.lock``
     - port ``scan_out[3]``
   * - 3 to 5
     - +0.068 to +0.070
     - shift
     - ``u_track.m_axis_tdata[4,51,1]``
     - ports ``m_axis_tdata[4,51,1]``
   * - 6
     - +0.071
     - shift
     - ``u_track.u_lock.power_sum[23]``
     - port ``scan_out[4]``
   * - 7, 10
     - +0.075, +0.076
     - shift
     - port ``axil_rst_n`` (removal)
     - ``u_core_if.f_load_value[25,24]``
   * - 8, 9
     - +0.075
     - shift
     - ``u_track.m_axis_tdata[45,55]``
     - ports ``m_axis_tdata[45,55]``

The hold figure of +0.065 ns is set by the output registers of ``u_track`` at
the east edge against the port budget's 0 ns minimum, counted from the mean
clock arrival. These flops are clocked 85 ps before that mean (0.580 against
0.665 ns), and the path is only their clock-to-output (0.14 ns) and the output
buffer (0.06 ns). The functional mode gives the same paths +0.067 to +0.086 ns.
Rows 7 and 10 exist in shift alone, where ``scan_mode`` bypasses the
synchronizers and ``axil_rst_n`` reaches the clear pins through the bypass
multiplexers. The worst register-to-register hold is +0.099 ns, into the
accumulation memory's address pins (functional mode), where the macro asks for
0.30 ns of hold. If margin were needed, we would add a hold buffer on each
``m_axis`` and ``scan_out`` output, which their setup slack of at least
2.82 ns allows, and raise
the flow's hold margin for the SRAM inputs from 0.10 ns.

Our own timing sessions read the kit's Liberty files, and sign-off reads the
copies of the flow's platform, which carry an older revision. On the same
layout and parasitics the two differ by up to 37 ps of hold on the memories'
address pins. The records quote sign-off's figures throughout.

Routed block
------------

``make layout-image`` draws the routed block from the GDS
(``scripts/routed_image.py``), as ``runs/r08_routed.png``. The six SRAMs are
outlined in white. The TopMetal1 straps run north to south, Metal5 (red)
carries the lower grid and most of the long east-west wiring, and Metal2 to
Metal4 lie below.

.. image:: r08_routed.png

Not run
-------

The kit's density rules, since the chip fills the block.
