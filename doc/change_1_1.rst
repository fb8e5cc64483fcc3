Release 1.1: sticky loss of lock
================================

Ground software polls ``STATUS`` a few times a second, and a loss of lock
inside a pass (a cycle slip in a fade) is missed when ``LOCK`` is high again
at the next read. Release 1.1 adds a sticky ``LOCK_LOST`` bit in ``STATUS[9]``
and raises the version in ``ID[15:8]`` to 2. Ports, pins, outline, clocks,
scan chain count and the idle behaviour stay as in release 1.0.

The change is made as a functional ECO on the routed 1.0 database, so release
1.0 stays buildable from the same checkout.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 14 52

   * - addr
     - name
     - access
     - reset
     - change
   * - 0x000
     - ``ID``
     - RO
     - 0x4352_0204
     - [15:8] version 2
   * - 0x020
     - ``STATUS``
     - RO, bit 9 W1C
     - 0x100 in core reset, else 0
     - [9] ``LOCK_LOST``: the lock detector took ``LOCK`` from 1 to 0 during
       a pass since the bit was last cleared

Set, clear and resets
---------------------

The rules stand in interface.rst (Loss of lock, Where requests meet, Reset of
one domain alone). In short:

- Only a loss sets the bit, at the first ``axil_clk`` edge after the ``clk``
  edge at which ``LOCK`` falls (the set edge). A pass end and a reset do not.
  With ``ABORT_GAP`` at 0 there is no pass end, and a failed window in a later
  pass is a loss.
- A write of 1 to ``STATUS[9]`` with ``wstrb[1]`` set clears the bit at the
  edge at which ``s_axil_bvalid`` rises for it (the clear edge). A loss whose
  set edge is the clear edge leaves the bit set. The write response stays OKAY.
- A read returns the bit as it stood before the edge at which its
  ``s_axil_rvalid`` rises.
- Either reset clears the bit, as it clears both ends of every crossing. In
  core reset ``STATUS`` reads 0x100. After a register reset, losses from the
  third ``clk`` edge with ``axil_rst_n`` high on are kept.

Structure
---------

The event crosses as a toggle, as every event between the two clocks does.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - flop
     - unit
     - clock, reset
     - function
   * - ``lock_loss_toggle``
     - ``u_core_if``
     - ``clk``, pair
     - inverts at each loss, which ``u_lock`` flags from its lock decision
   * - ``lock_loss_seen``
     - ``u_regs``
     - ``axil_clk``, pair
     - last sample of the toggle
   * - ``lock_lost``
     - ``u_regs``
     - ``axil_clk``, pair
     - the ``LOCK_LOST`` bit, set when the toggle differs from its sample

The loss flag is a window end at which ``LOCK`` is 1 and its next value is 0.
A window end never meets a pass end, since a pass end needs four cycles in a
row without a valid group in R4, and the window's last symbol was there three
cycles before its end. An assertion in ``cr_lock`` checks this in the
project's bench runs, which build with assertions on. The core flop sits on
the free branch of ``clk`` next to the other core ends of the crossings, and
both register flops sit with the free handshake logic of ``axil_clk``. The
ECO gives each of them a leaf of its clock's free branch, which no gate lies
on. No root or leaf gate gets a new enable term,
so the gate rules of the plan (Clock gating and idle power) hold unchanged,
and in the idle window the three flops hold their values. The path from the
toggle to its sample is a timed path between related clocks, with the 0.3 ns
of added uncertainty, like the window acknowledge.

The three flops are scan flops and join three of the four shortest chains, so
that the 8 chains stay within one flop of each other (413 and 414 flops). All
``axil_clk`` flops of release 1.0 sit in one chain, which takes one of the
new ones. The other joins the end of a ``clk`` chain behind a lockup latch,
so that chain then crosses once, as the plan allows.

How the ECO is made
-------------------

- The RTL, scripts and configuration of release 1.0 stay as they are, and
  ``make`` still rebuilds the 1.0 database exactly. The RTL, model, testbench
  and vector changes stand as a patch in eco/, which make applies to a copy of
  the sources in the build folder.
- The patched copy is synthesized with the 1.0 settings. Registers keep their
  names, so the changed registers are those whose next-state function differs
  between the two netlists, and the new ones. Their fan-in cones are copied
  from the new netlist into the routed 1.0 database. A cone stops at a
  register, a port, a macro output, or a net that both netlists build in the
  same way from the same registers. Gates that then drive nothing are
  removed.
- New cells are placed in free sites near their connections with every 1.0
  cell locked. Fill cells that sit where a new cell goes are removed, and the
  gaps left are filled again. A net that a new load would take over the fanout
  limit of 8 hands that load and its nearest old one to a new buffer. Paths
  through new cells that miss the flow's hold margin of 0.1 ns get delay cells
  on new nets only.
- New and changed nets are routed incrementally, fill and supplies are
  connected again, and the final set, the GDS and the hand-off views are
  written from the result.
- Release 1.0 holds no spare cells, so a metal-only ECO is not possible and
  the base layers change where the new cells are placed.

Estimate and bounds
-------------------

Before the first ECO run we estimated three flops and about 20 gates: the loss
flag (an AND of three terms), the toggle, the sample comparison, the bit's set
and clear, the clear decode of ``STATUS`` (shared with the address compare),
and the read multiplexer's bits 8 and 9, whose ``ID`` constant changes. The
bounds allow twice that, with room for hold buffers and antenna diodes. They
are the goals of the ECO's sign-off configuration
(``signoff/siaya_cr_eco.toml``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - basis
   * - ``cells_added``
     - 80
     - 3 flops, about 20 gates, buffers and diodes
   * - ``cells_removed``
     - 40
     - the old read-multiplexer gates of bits 8 and 9 and the buffers that
       only they read
   * - ``cells_moved``
     - 0
     - every 1.0 cell is locked
   * - ``nets_rerouted``
     - 200
     - about 30 new nets, the nets whose pins change (sources of the new
       cones, resets, clock leaves, scan links, inputs of removed gates),
       and neighbours that the router rips up

The review asked whether fill counts here, since every fill cell under a new
cell is removed and the gaps are filled again. Sign-off's frozen check leaves
fill out of its figures, so the bounds stand. The ECO's change report lists
the fill that it removed and added.

The timing, IR-drop and power limits of release 1.0 apply unchanged.

Verification
------------

- The model and the self-checking testbench get runs for a loss in mid-pass
  (the bit is set and stays through reacquisition), a clear with 1 and a write
  of 0, a pass end, each reset alone in mid-traffic with an access in the
  first cycle after it ends, a loss and a clear at the same edge, and ``ID``.
- Mutants of the patched design are run, and any that survive in the new
  logic get a better test.
- The 1.0 testbench still passes on the 1.0 RTL.
- Sign-off's equivalence compares the ECO's routed netlist with the
  resynthesized netlist, and the equivalence tool proves it against the
  patched RTL.
