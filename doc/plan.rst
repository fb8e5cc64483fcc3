Siaya-CR plan
=============

Siaya-CR is the carrier recovery slice that follows timing recovery in the
downlink demodulator of an earth-observation ground terminal. It takes
``LANES`` symbols per cycle at 120 MHz (480 Msym/s with four lanes), removes
the carrier offset and phase with a decision-directed second-order loop in the
recursive parallel form, and hands the corrected symbols with a lock flag to
the demapper. A coarse estimator (fourth power, 512-point FFT, accumulation
over several spectra) finds large Doppler offsets and seeds the loop's
frequency. Modulations are QPSK, OQPSK with the quadrature rail already
realigned, and 16APSK (4+12).

The ports and registers are specified in interface.rst. This note gives the
structure, the arithmetic to the bit, the clocking and the floorplan. The
Python model (``model/``) follows it exactly.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - job
     - clock
   * - ``cr_track``
     - tracking path: lanes, loop, lock, output register
     - ``clk`` and gated
   * - ``cr_lane`` (×LANES)
     - input register, ``cr_sincos``, ``cr_rotator``, ``cr_phase_detector``
     - input register free, rest gated
   * - ``cr_sincos``
     - quarter-wave table, 8-bit phase index, 11-bit outputs
     - gated
   * - ``cr_rotator``
     - complex multiply by the table output, round and saturate to 10 bits
     - gated
   * - ``cr_phase_detector``
     - decision and error Im(y·conj(d)) scaled
     - gated
   * - ``cr_loop``
     - lane phases, error sums, gain shifts, integrator F and base phase P, F loads
     - gated
   * - ``cr_lock``
     - fourth-power coherence of lane 0, lock flag
     - free
   * - ``est_top``
     - estimator and its six SRAMs
     - estimator gated
   * - ``est_power4``
     - lane 0 raised to the fourth power, outer ring zeroed
     - estimator
   * - ``est_capture``
     - capture schedule, ping-pong over ``u_cap0`` and ``u_cap1``
     - estimator
   * - ``est_fft``
     - load, stage sequencing, addresses, bank mapping, ``est_butterfly``
     - estimator
   * - ``est_accum``
     - magnitude, accumulation, peak, sum, seed
     - estimator
   * - ``est_ctrl``
     - run sequencing, abort, window accesses, status
     - estimator
   * - ``cr_regs``
     - AXI4-Lite slave and registers
     - ``axil_clk``
   * - ``cr_core_if``
     - core side of the crossings: configuration copy, events, window handshake
     - ``clk`` free
   * - ``cr_gate_ctrl``
     - enables of the two root clock gates
     - ``clk`` free
   * - wrappers
     - ``cr_sram_1p512x32``, ``cr_sram_1p256x32``, ``cr_sram_2p256x32``, ``cr_sram_2p512x32``, ``cr_clock_gate``, ``cr_reset_sync``
     -

Every SRAM wrapper registers the macro's read output in a flop, so read data
is valid two cycles after the address (address at edge n, data after edge
n + 2).

Word formats
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - format
     - notes
   * - input and output symbol, I and Q
     - s10
     - two's complement, full scale ±512
   * - phase P, frequency F, lane phase θ
     - u32
     - turns × 2^32, modulo 2^32
   * - table output C, S
     - s11
     - ±1023 is ±1
   * - phase error e
     - s10
     -
   * - fourth-power sample, I and Q
     - s16
     - packed as Q in [31:16], I in [15:0]
   * - FFT word, I and Q
     - s16
     - same packing as the samples
   * - twiddle entry
     - s16 cosine [15:0], s16 sine [31:16]
     - ±32767 is ±1
   * - accumulated magnitude
     - u32
     - saturating

Notation: ``x >>> n`` is an arithmetic right shift (floor of x / 2^n).
``sat_b(x)`` clamps x to the range of a signed b-bit word. ``round(x)`` is
floor(x + 0.5).

Tracking path
-------------

Symbols move one group a cycle with no back-pressure. Registers are numbered by
the cycle in which they hold a group: R0 is the input register, written at the
edge that takes the group.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - register holds
     - work in the cycle
   * - 0
     - R0: input symbols x, valid v0
     - lane phases θ_k = P + k·F from the NCO registers, index p_k = θ_k[31:24]
   * - 1
     - R1: x, p_k
     - sine and cosine table
   * - 2
     - R2: x, C, S
     - four products per lane, sums, round
   * - 3
     - R3: rounded sums
     - saturate
   * - 4
     - R4: corrected y, valid v4
     - detector decision and error; lane 0 to the lock detector
   * - 5
     - R5: errors e_k, output register
     - error sums E1, E2, gain shifts
   * - 6
     - R6: corrections, valid v6
     - P and F updated at the end of the cycle
   * - 7
     -
     - first group whose lane phases include the correction

The loop delay D, from the cycle a group enters the rotator to the first group
whose rotator phase includes its error, is 7 cycles (at most 8 allowed). The
output register takes y from R4, so the stream latency is 5 cycles.

Table
~~~~~

For p = 0 to 255, S[p] = round(1023 sin(2πp/256)) and C[p] = S[(p + 64) mod 256].
The RTL keeps the 65 values S[0..64] and builds the rest by symmetry, which
gives the same numbers.

Rotator
~~~~~~~

The rotator multiplies by e^(−jθ)::

   yI_full = xI·C + xQ·S
   yQ_full = xQ·C − xI·S
   yI = sat_10((yI_full + 512) >>> 10)
   yQ = sat_10((yQ_full + 512) >>> 10)

The sums and the rounding are formed in the same cycle as the products. R3
holds bits 21 to 10 of each rounded sum (12 bits), since the shift drops the
bits below and the saturation reads no others. The top bit is needed, because
the sum reaches 2^20 for xI = xQ = −512, C = −1023 and S = −1024. The table
never gives −1024, but the rotator does not rely on that.

Phase detector
~~~~~~~~~~~~~~

With a = \|yI\| and b = \|yQ\| (0 to 512) and r2 = yI² + yQ², the decision picks
weights (wc, ws) for the nearest constellation point folded into the first
quadrant:

- QPSK, OQPSK, and the 16APSK inner ring (r2 ≤ ``RING_TH``): (45, 45);
- 16APSK outer ring (r2 > ``RING_TH``): (62, 17) if 64·b < 37·a, (17, 62) if
  37·b > 64·a, else (45, 45).

Then f = (wc·b − ws·a) >>> 6, and e = −f when exactly one of yI and yQ is
negative, else e = f. This is Im(y·conj(d)) for a unit-magnitude decision d,
scaled by 45/64, and positive when y leads d.

In 16APSK the detector reads the lock flag L as it stands in the cycle the
symbol is in R4. While L = 0, a symbol with r2 > ``RING_TH`` gives e = 0, and a
symbol with r2 ≤ ``RING_TH`` gives e = sat_10(8·e), with e as defined above.
While L = 1, e is as defined above for every symbol. QPSK and OQPSK ignore L.
e stays s10, so E1, E2 and the loop are unchanged. The 12-point outer ring has
a 30° symmetry and, with equal weights, holds the loop at false points near
±28°; the inner ring alone has only the 90° ambiguity, and the lock flag
(inner-ring fourth-power coherence) tells true lock from the false points.

Loop
~~~~

The recursive parallel form updates, inside a group, intg_k = intg_(k−1) + c2·e_k
and phase_k = phase_(k−1) + intg_k + c1·e_k. Rippled lane by lane this is a
chain of 2·``LANES`` adders behind the multipliers, which cannot meet 8.3 ns.
Summed over a group it becomes, in closed form::

   E1 = Σ e_k                    (k = 0 .. LANES−1)
   E2 = Σ (LANES − k)·e_k
   gain(E, K) = (E · 2^24) >>> K, taken modulo 2^32
   corrP = gain(E2, K2) + gain(E1, K1)
   corrF = gain(E1, K2)

E1, E2 and the corrections are formed in cycle 5 and held in R6. At the end of
every cycle, with v0 the valid of R0 and v6 that of R6, and the corrections
taken as zero when ``LOOP_EN`` is 0::

   P' = P + v0·LANES·F + v6·corrP
   F' = F + v6·corrF

P therefore advances with the groups that enter, whatever the gaps, and each
correction follows its own group. The one-cycle recurrences are one adder for
F and a 3:2 compressor and one adder for P.

A load of F (``F_MANUAL`` or a seed) replaces F' by the loaded value. A manual
load wins over a seed load in the same cycle. P' still uses the old F. Reset
clears P and F.

Lock
~~~~

Lane 0's corrected symbol counts when v4 is set and, in 16APSK, r2 ≤ ``RING_TH``::

   a  = (yI² − yQ²) >>> 8
   b  = (2·yI·yQ) >>> 8
   coh = b² − a²          Re(−y⁴), positive when locked
   pow = a² + b²          |y|⁴

Over a window of 2^``LOCK_WIN`` counted symbols the sums Scoh and Spow are
formed. At the end of each window, lock = (256·Scoh > ``LOCK_TH``·Spow), and
both sums restart. The flag takes its new value 4 cycles after the cycle in
which the window's last counted symbol is in R4. A ``LOCK_WIN`` lowered below
the count of the window in progress ends that window at its next counted
symbol.

A pass ends with the valid input simply stopping, and the next pass can start
at another offset. The flag must not carry over, so ``cr_lock`` counts the
cycles in which R4 holds no valid group, on the free branch. With G =
max(``ABORT_GAP``, 4), at the end of the G-th such cycle in a row the flag, both
sums and the symbol count clear, and the next counted symbol opens a new
window. G of 4 or more leaves no symbol of the old pass in the
detector's own pipeline when the clear comes. The count stops at G, so an idle
block does not keep toggling it. ``ABORT_GAP`` = 0 turns the clear off.

From release 1.1 a window end that takes the flag from 1 to 0 is a loss of
lock, which sets the sticky ``LOCK_LOST`` bit through a toggle to the register
domain (interface.rst, Loss of lock). A window end never meets a pass end: the
window's last counted symbol was in R4 three cycles before the window ends,
and a pass end needs at least four cycles in a row without one. An assertion in
``cr_lock`` checks this in the project's bench runs, which build with
assertions on.

Coarse estimator
----------------

Fourth power
~~~~~~~~~~~~

From lane 0's input register x (R0), on valid groups only. In 16APSK a symbol
with xI² + xQ² > ``RING_TH`` gives a zero sample::

   a5 = (xI² − xQ²) >>> 5
   b5 = (2·xI·xQ) >>> 5
   pI = sat_16((a5² − b5²) >>> 12)
   pQ = sat_16((2·a5·b5) >>> 12)

Capture and schedule
~~~~~~~~~~~~~~~~~~~~

Counting the valid groups of a run from 0, spectrum n (0 to N − 1, N =
``SPECTRA_M1`` + 1) takes the samples of groups 2960·n to 2960·n + 511 into
capture buffer n mod 2 (``u_cap0``, ``u_cap1``), sample i at word i.

Each spectrum is then processed in three steps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - cycles
     - overlaps
   * - load: capture buffer into the banks, natural order
     - 512
     - the previous spectrum's magnitude pass, one cycle behind it
   * - 9 stages of 256 butterflies, each drained before the next
     - 9 × (256 + d), d ≤ 16
     - the next spectrum's capture
   * - magnitude pass, one bin a cycle, read-add-write into ``u_accum``
     - 512
     - the next spectrum's load
   * - one spectrum, steady state
     - ≤ 512 + 9 × 272 = 2,960
     -

The magnitude pass of spectrum n waits for the capture of spectrum n + 1 to
finish, so that the load of n + 1 runs one cycle behind it. The last spectrum
of a run has its pass alone. At full rate spectra complete every 2,960 cycles.

FFT
~~~

A spectrum is the 512-point radix-2 decimation-in-frequency FFT with
W = e^(−j2π/512), natural order in, bit-reversed order out. Location L (0 to
511) is word L >> 1 of bank parity(L) (``u_bank0`` for even parity of the nine
bits, ``u_bank1`` for odd), so the two points of every butterfly lie in
different banks, and each bank serves one read (port A) and one write (port B)
a cycle.

In stage s (0 to 8), with h = 256 >> s, every pair (i, i + h) with bit
(8 − s) of i clear is one butterfly, with twiddle index t = (i mod h)·2^s and
(C, S) the entry t of the twiddle table::

   X[i]     = ((aI + bI) >>> 1, (aQ + bQ) >>> 1)
   dI = aI − bI,  dQ = aQ − bQ
   X[i + h] = (sat_16((dI·C + dQ·S) >>> 16), sat_16((dQ·C − dI·S) >>> 16))

where a = X[i] and b = X[i + h] before the stage. The order of butterflies
inside a stage does not change the result. After stage 8, location L holds bin
bitrev9(L).

Accumulation, peak and seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude pass visits locations L = 0 to 511 in order. For each, with
bin = bitrev9(L)::

   m = (I² + Q²) >> 4                  (4 = log2 of the largest N)
   acc[bin] = m                        first spectrum of a run
   acc[bin] = min(acc[bin] + m, 2^32 − 1)   later spectra

``u_accum`` is addressed by bin. During the last spectrum's pass the largest
acc[bin] is kept with its bin, and on equal values the smaller bin is kept.
The same pass sums all 512 values (Σ). The seed is valid when
peak·2^13 > ``PEAK_TH``·Σ, that is, when the peak exceeds ``PEAK_TH``/16 times
the mean bin. A zero spectrum never gives a valid seed.

With b the peak bin, taken as signed (b − 512 for b ≥ 256)::

   SEED = b · round(2^21 / LANES), modulo 2^32      (b · 2^19 for four lanes)

since bin b is a fourth-power offset of b·(Rs/LANES)/512, that is, a carrier
offset of b·Rs/(2048·LANES).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - port
     - period
     - notes
   * - ``clk``
     - ``clk``
     - 8.333 ns
     - core, 120 MHz
   * - ``axil_clk``
     - ``axil_clk``
     - 16.666 ns
     - AXI4-Lite, 60 MHz, divided outside from the same source, rising edges
       on every other ``clk`` rising edge

The two clocks are related, so every path between them is timed as a
synchronous path. There is no asynchronous clock and no virtual clock. The
divider and the separate routing of ``axil_clk`` at the top make its edges
arrive up to 0.3 ns before or after the matching ``clk`` edge at the pins.
The constraints add 0.3 ns to the setup and hold uncertainty of every path
between the two clocks, in both directions, and the integration notes give the
same figure as a limit for the top. Data
between the domains crosses without synchronizers. An event crosses as a
toggle, which the other side compares with its previous value, so a one-cycle
pulse of ``clk`` is never missed by ``axil_clk`` and a two-cycle pulse of
``axil_clk`` is never taken twice by ``clk``.

In scan shift the tester drives both clock ports with one 25 MHz clock (40 ns),
with ``scan_en`` and ``scan_mode`` high. The SDC files are
``constraints/func.sdc`` and ``constraints/shift.sdc``.

Four ``cr_reset_sync`` instances sample the resets, each port in each clock:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - synchronizer
     - samples
     - clears
   * - ``u_core_reset_sync``
     - ``rst_n`` in ``clk``
     - tracking path, estimator, configuration copy
   * - ``u_axil_reset_sync``
     - ``axil_rst_n`` in ``axil_clk``
     - registers and the AXI4-Lite handshake
   * - ``u_pair_axil_reset_sync``
     - ``rst_n`` in ``axil_clk``
     - register ends of the crossing pairs, with ``u_axil_reset_sync``
   * - ``u_pair_core_reset_sync``
     - ``axil_rst_n`` in ``clk``
     - core ends of the crossing pairs, with ``u_core_reset_sync``

Each is two flops with no asynchronous clear, so a reset takes effect and ends
at the second edge of the sampling clock after the port changes. The flops'
clear pins are driven only by these flops (through an AND for the crossing
pairs), so a clear lands just after a clock edge and reaches the running logic
of the other domain, and the memories' address and control pins, as a timed
path. An asynchronous clear would change flops at any moment, which no timing
check covers: the handshake that reads the register end of a crossing could
catch a changing value, and a macro could see its address move inside its hold
window (1.38 ns at the slow corner). Both clocks must therefore run while a
reset is low. The AND of two synchronized resets of one clock falls only when
one of them falls, so it gives no false clear. In ``scan_mode`` the
synchronizers are bypassed so that the tester controls reset. What a reset of
each domain alone does is stated in interface.rst.

Clock gating and idle power
---------------------------

Between passes the terminal sees no valid symbols for most of an orbit, so the
idle standard-cell power must fall to 15% of the sustained workload. Leaf gates
alone leave the whole clock tree toggling, so each large branch has a gate near
the root:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - gate
     - clocks
     - enable
   * - ``u_track_gate``
     - lanes R1 to R6, loop, output data register
     - valid at the input port or in R0 to R6, pending F or seed load,
       configuration reload
   * - ``u_est_gate``
     - estimator and its six SRAM clocks
     - run in progress, pending start, pending window access, continuous mode
       with a valid input

Each enable is a flop on the free branch (``cr_gate_ctrl``) that ORs its
wake-up terms, so no branch waits for an event that only its own clock could
see. The estimator's run-in-progress term is ``est_ctrl``'s busy flag itself,
set from the cycle a run starts until its completion or abort has been
clocked in, so the gap count that aborts a run never stops with its clock. The gate latches its enable up to the tree's insertion delay before the
root edge, so nothing sits between the flop and the gate. The input registers,
the valid pipeline, ``cr_lock``, the core side of the crossings, the gate
enables and the reset synchronizers stay on the free branch. In the
``axil_clk`` domain the register groups sit behind leaf gates on their write
enables, and the handshake logic runs free. Below the root gates, leaf gates
on pipeline and register enables take the rest.

On the free branches, the data registers that load only on an event have leaf
gates of their own. These are the configuration copy, the F load value and the
window request and answer in ``cr_core_if``, and the held bus addresses, write
data, read data and window address in ``cr_regs``. The flags, toggles and
handshake state beside them run free.

The two enables (``track_enable`` and ``est_enable`` in ``siaya_cr``) follow
these rules, which the gate bench checks (tb/README.rst):

- In core reset both enables are high, from the second rising ``clk`` edge at
  which ``rst_n`` is low until the first edge after the core leaves reset.
  Registers that clear on a clock edge, such as the peak search, are then
  cleared during the reset.
- A configuration reload holds the tracking enable high until the gated branch
  has had one edge. After a write to ``CTRL``, ``LOOP_GAIN``, ``RING``,
  ``LOCK_CFG`` or ``EST_CFG`` with no traffic, the tracking enable is high at
  one edge or more, and the first such edge comes no later than 8 ``clk``
  edges after the write response. The reload after a core reset comes by the
  first edge out of reset, and the one after a register reset alone within 4
  ``clk`` edges of the second ``axil_clk`` edge with ``axil_rst_n`` high. How
  many edges beyond the first the gate stays open for a reload is free.
- A pending load of F holds the tracking enable high until F is loaded, within
  32 ``clk`` edges of the ``F_MANUAL`` write response. A pending window access
  does the same for the estimator enable.
- Otherwise an enable is high only while one of its wake-up terms above is
  true. With no valid group taken for 10 ``clk`` edges and no load, reload or
  register write in that time, the tracking enable is low. With the estimator
  idle for 10 ``clk`` edges (``EST_BUSY`` low) and no ``START``, window access
  or continuous run in that time, the estimator enable is low. Both stay low
  through the idle window until a wake-up term returns.

All gates are ``cr_clock_gate``, which wraps ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``. The kit marks its gating cells as not for synthesis, so
they are instantiated and never inferred from the kit's defaults.

In idle, only the free branch toggles: 399 of the 3,308 flops of release 1.0
(277 of ``clk``, in the input registers, valid pipeline, lock detector and
crossings, and 122 of ``axil_clk``, in the handshake), the two root gates and
the trunk of ``clk`` up to them. With a
clock tree and flop clock pins about two thirds of full-load standard-cell
power, this is an estimate of 8 to 10% of the workload, against the 15% limit.
The leaf gates of release 1.2 on the free branches leave 120 of the 3,311
flops there (96 of ``clk`` and 24 of ``axil_clk``) and add nine gate cells.
The measured figure on the routed netlist is recorded in runs/.

Scan
----

Full scan in 8 chains, stitched by location after the first global placement
and balanced to within one flop. A chain holds flops of one clock, or crosses
once through a lockup latch (``sg13g2_dllrq_1``). Release 1.0 has 3,308 flops
in chains of 413 and 414, one of which crosses. The ECO of release 1.1 adds
three flops to three of the shortest chains, one of them behind a second
lockup latch at the end of a ``clk`` chain, so two chains cross. The scan flops are
``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbpq_1``. No chain ends on a
synchronizer's first stage. ``scan_in`` pins sit on the west edge and
``scan_out`` on the east. The RTL carries the scan ports from the start, with
``scan_out`` tied low until the chains are stitched.

Budgets
-------

SRAM read paths. Read data goes from the macro straight into the wrapper's
flop. At the slow corner the macros' clock-to-output is 5.13 to 5.44 ns
(``1P_256x32``), 5.25 to 5.57 ns (``2P_256x32``), 6.38 to 6.69 ns
(``1P_512x32``) and 6.56 to 6.86 ns (``2P_512x32``), from the kit's Liberty.
With 5% late derate, 250 ps of uncertainty and about 150 ps of flop setup, the
512-word macros leave 8.333 − (6.86 × 1.05 + 0.25 + 0.15) = 0.73 ns for wire
and skew, so the flop sits at the pin edge. The 256-word ones leave 1.9 ns.

SRAM hold. Address and data hold at the macros is up to 1.38 ns at the slow
corner (0.31 ns at the smallest slew). The flow repairs it with delay cells on
the address and data nets, or with a macro clock slightly early within the
skew target.

Loop recurrence. The only one-cycle loops are F (one 32-bit adder with a
multiplexer for the loads) and P (a 3:2 compressor and one 32-bit adder). At
the slow corner a 32-bit adder takes about 1.5 ns, far inside 8.333 ns.

Ports. Inputs on the symbol stream arrive 3.3 ns after the clock and outputs
are due 3.8 ns before the next, so the input register and the output register
sit at the ports with no logic. AXI4-Lite ports have 9.2 ns of the 16.666 ns
clock on each side. In shift, the tester takes 16 ns of the 40 ns at each scan
port.

IR drop. 3% of 1.2 V is 36 mV per rail.

Sizing
------

``LANES`` (3 to 5) moves the size most, and the plan asked for the value whose
placed count comes nearest 31,000 cells. We synthesized and placed all three
with the same flow (run ``r02`` in runs/):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - LANES
     - synthesized cells
     - placed cells
     - notes
   * - 3
     - 33,198
     - none
     - the 1.5:1 core at 52% is 1,726 µm wide, and the macro rows need 1,755 µm
   * - 4
     - 36,911
     - 40,308
     - chosen
   * - 5
     - 41,798
     - 45,212
     - core 1,812 µm wide

Three lanes would come nearer 31,000 in cell count, but the outline that 52%
utilization gives at 1.5:1 is then too narrow for the two macro rows, and the
throughput would fall to 360 Msym/s against the 480 Msym/s goal. We therefore
keep four lanes. The placed count is 30% over the first estimate. Most of the
excess is in the lock detector (3,860 cells against 1,200, from its five
multipliers), the accumulator (2,990 against 1,800) and 1,070 tie cells that
placement adds for the reset pins of flops without a reset.

Floorplan
---------

The outline is derived from the content of the placed netlist with scan flops
(run ``r01``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - standard cells with scan flops
     - 526,396 µm² (211,545 µm² of them estimator)
   * - six macros
     - 552,112 µm²
   * - core at 52% utilization
     - 2,074,052 µm²
   * - core, 1.5:1, on the site and row grid
     - 1,764.00 × 1,175.58 µm (utilization 52.0%)
   * - die, with 10 µm and 11 µm margins
     - 1,784.16 × 1,198.26 µm

The estimator takes the south band. Its macros sit in two rows facing one
channel, with a 20 µm keep-out around each:

- north row, unmirrored with pins facing south: ``u_cap0``, ``u_cap1``,
  ``u_bank1``, west to east, with ``u_cap0`` on the core's west edge since
  release 1.3 (North row gaps, below);
- south row, mirrored with pins facing north: ``u_accum``, ``u_bank0``, with
  ``u_bank0`` directly under ``u_bank1``, bit above bit;
- ``u_twiddle`` turned R270 with its pins facing west, as a column at the east
  end of the bank channel.

The widest macro line with keep-outs is 1,755 µm of the 1,764 µm core. The band
is 732 µm high, and its channel of 310 µm holds the estimator's logic at the
same row density as the rest of the core. The capture pair sits at the west
end, nearest lane 0 and ``est_power4``. The tracking path takes the north
band, with the symbol input on the west edge, the output on the east edge and
the AXI4-Lite pins on the north edge. Clock and reset pins sit near the middle
of the north edge, ``scan_in`` on the west and ``scan_out`` on the east.

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps and pins. The
SRAMs' Metal4 supply pins are crossed by Metal5 straps in macro grids. Signals
route on Metal2 to Metal5, and TopMetal2 is left to the chip.

North row gaps
~~~~~~~~~~~~~~

Every net between the tracking band and the bank channel crosses the north
row in a gap between its macros. On the layout of release 1.2 (run r19) 159
nets had cells on both sides of the row, and their midpoints clustered at x =
300 to 500 µm (51 nets) and 700 to 900 µm (78 nets), around the gaps on
either side of ``u_cap1``. Release 1.3 puts ``u_cap0`` on the core's west
edge and gives the 20.16 µm of the west gap to those two gaps
(``north_gaps`` in ``flow/common.tcl``). ``u_bank1``, ``u_bank0`` and
``u_twiddle`` keep their places, since the supply pieces over the column are
part of the chip's view of the block, and the floorplan stage stops if one of
them moves.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 14 28

   * - gap
     - x (µm)
     - width
     - tracks, Metal2 + Metal4
     - crossing nets, detailed route (run r21)
   * - die edge to ``u_cap0``
     - 0 to 10.08
     - 10.08 µm
     - 20 + 20
     - 0 (``scan_in[4]`` runs along it)
   * - ``u_cap0`` to ``u_cap1``
     - 426.72 to 456.96
     - 30.24 µm
     - 62 + 62
     - 79
   * - ``u_cap1`` to ``u_bank1``
     - 873.60 to 903.84
     - 30.24 µm
     - 62 + 62
     - 104
   * - ``u_bank1`` to ``u_twiddle``, lowest 53 µm of the row
     - 1,606.67 to 1,626.72
     - 20.05 µm
     - 41 + 41
     - 54

Above ``u_twiddle`` the row is open east of ``u_bank1`` (167 µm), and above
``u_bank1`` east of ``u_cap1``.

The global router works on gcells of 7.2 µm, 15 tracks a layer. The macros'
width of 416.64 µm is no whole number of gcells, so the gap edges fall inside
gcells whatever the macros' positions. The router gives a gcell that a macro
partly covers only the tracks that the macro leaves free, so its capacity
over each gap equals the gap's tracks (run r21 record), and gcells aligned to
the gaps would add nothing. Over the row's band the vertical layers keep no
reserve for pin access, because the band holds no pins: in release 1.2 the
detailed router filled 40 of the 41 Metal2 tracks of a 20 µm gap without a
violation. Global routing, however, fills a gap's whole gcells to at most 13
of their 15 tracks, and a net that finds a gap at that fill goes round by
another gap, where the detailed route goes straight. With gaps of 20 µm that
happened to 9 to 17 nets a layout (runs r17 to r19). With the west gap's
width given to the two gaps it happened to none or one net, never on the 500
worst paths, in five layouts of three splits (30.24 and 30.24 µm, 33.6 and
26.88 µm, 26.88 and 33.6 µm), all from the synthesis netlist of release 1.2,
which release 1.3 keeps (run r21 record). The gap east of ``u_cap1`` still
fills to 13 of 15 tracks at global route, since the nets that cross there grow
in number as it widens (72 at 20.16 µm, 102 at 30.24 µm, 113 at 33.6 µm), so
one net a layout may still go round there.

Partial blockages of 40% at the gaps' northern mouths keep the placer from
packing logic where the wires fan out. Each starts at the top of the lower
of its two macros, so the rows above ``u_bank1`` do not reach into the
column of its gap.

Technology set-up
-----------------

``flow/tech_setup.tcl`` runs at build time from the installed kit and writes
into ``build/tech/``. It only removes cells or tightens values, but for the
wire RC of the estimates, which follows extraction on this block:

- the approved logic cell list and the clock cell list, each excluded cell with
  its reason. ``scripts/check_cells.tcl`` holds every netlist of the flow to
  them (synthesized, placed and routed), and rejects the netlist in
  ``tests/cases/outside_cell``;
- per-layer R and C for placement and global-route estimates: the router
  platform's values times per-layer factors fitted to extraction of this block
  (release 1.2, run r19), with capacitance raised 12% to the slow corner's
  maximum RC, and each via at the technology LEF's 20 Ω. The global router
  keeps a reserve of 30% of Metal2 and Metal3 and 10% of Metal4 and Metal5
  for pin access, over the cell rows only: the band of the north macro row
  holds no cells, and the nets between the tracking band and the bank
  channel cross it through the gaps between its macros;
- the setup margin of each stage, with its basis in the generated file:
  0.42 ns at placement, 0.30 ns after the clock tree and 0.10 ns at global
  route.

Correlation on this block (run r06): on the 500 worst setup paths of the routed
layout, global-route delay differs from OpenRCX extraction by +0.32% on
average and by at most −8.87% (limits 3% and 10%). With the reserve also in
the north row's band, the gaps read full to the global router, which sent 131
nets around the row, and four paths through one of them were estimated 24.6%
slow (run r06 record). In run r04 a least-squares fit of per-layer factors
moved the mean from +0.86% to +0.53% but the worst path from +5.54% to
+7.45%, so releases 1.0 and 1.1 kept the platform's values. No endpoint of
8,066 that met a stage's margin failed after extraction (run r06). Release
1.2 takes the fit (RC correlation in release 1.2, below).

RTL freeze
----------

The RTL is frozen at commit 3c04bf2, after the first full pass through layout
and sign-off (runs r03 and r04) asked for no further change. Later RTL changes
need a reason from a report, a review or a failing test, named in the commit.
A second review of the plan led to two, rows R13 and R15 in design_review.rst:
reset assertion through the synchronizers, and the lock flag's clear at the end
of a pass. The outline below did not change.

On the frozen netlist, 52% utilization at 1.5:1 gives this outline (run r01):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - outline
     - width
     - height
     - area
   * - die
     - 1,784.16 µm
     - 1,198.26 µm
     - 2.1379 mm²
   * - core
     - 1,764.00 µm
     - 1,175.58 µm
     - 2.0737 mm²

Release 1.2: area and power recovery
------------------------------------

Release 1.2 is a new full layout of the 1.1 function, not an ECO. The chip
takes it as a drop-in for 1.1, so the function stays exact, cycle for cycle at
every port and register (``ID`` 0x4352_0204 included), and so do the outline,
the pins by name, layer, position and size, the TopMetal1 straps, the keep-outs,
the routing layers, the port budgets, the modes and the eight chains on the
same scan ports. ``scripts/lef_pins.py`` holds the hand-off LEF to a list
written from the 1.1 LEF. Every limit and target of 1.1 still holds, and no
margin is given away: uncertainty, derates, the 0.10 ns hold margin and the
stage margins keep their values and basis.

The release adds goals of its own, each measured on the final routed
database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - goal
   * - standard-cell area (sign-off's ``cell_area_um2``)
     - 586,918 µm²
     - at most 528,200 µm²
   * - placed standard cells
     - 42,787
     - at most 38,500
   * - standard-cell power at the workload (idle-power step, typical corner,
       extracted)
     - 42.54 mW
     - at most 38.28 mW
   * - sign-off's ``power_mw`` (macros included)
     - 35.80 mW
     - at most 35.80 mW

Where the area and power go
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r14 breaks the 1.1 layout down. Flops are 36% of the standard-cell area
and 43% of its power: every one is a scan flop of about 64 µm², and most take
every ``clk`` edge in the workload at 5 to 9 µW. Logic from synthesis is 52%
of the area and 33% of the power, the clock tree 15% of the power, and the
layout's own cells (buffers, ties, hold and delay cells) 6,793 cells and
64,000 µm². Every unit has at least 0.75 ns of setup slack at the slow corner
to spend.

A fresh layout of the 1.1 RTL with the 1.1 flow (run r15a) already has 42,197
cells and 579,541 µm², because the 1.1 layout kept the lock detector of 1.0's
synthesis (4,095 cells), where the 1.1 RTL synthesizes to 2,596.

Recovery items
~~~~~~~~~~~~~~

Each item keeps the function exact and must earn its place with a saving
measured at placement or global route. The estimates are against the 1.1
layout. Power figures are estimates from the per-cell powers of run r14.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 12 14

   * - item
     - change
     - cells
     - area (µm²)
     - power (mW)
   * - fresh synthesis and layout
     - the 1.1 RTL laid out anew (run r15a, measured)
     - −590
     - −7,400
     - −0.5
   * - tie cells
     - after placement repair, tie cells within 30 µm share one up to the
       fanout limit of 8, and the shared nets are marked dont_touch so that
       later repairs leave them. Run r15b measured the whole layout against
       r15a: 936 fewer tie cells (6,800 µm²), and the rest is the spread of
       the layout.
     - −1,060
     - −10,600
     - 0
   * - slack for area
     - ``repair_timing -recover_power 100`` after setup repair at the tree and
       at global route, down to each stage's margin, followed by
       ``repair_design`` for the limits that sizing down may break, and then
       hold repair (run r15c, measured)
     - +30
     - −2,600
     - −0.2
   * - redundant registers
     - 127 registers that synthesis finds constant, unread or equal to
       another: the constant low bits of the seed words (as many as
       ``SEED_STEP`` has trailing zeros, 19 for four lanes), duplicates of the
       FFT's bin index, unread bits of the fourth-power products and the ring
       flag of the lanes whose detector output nothing reads. The RTL stops
       building them, written for any ``LANES``.
     - −300
     - −10,000
     - −0.6
   * - rotator sums
     - each lane's rotator registers the two rounded sums at R3 instead of
       the four products (44 flops for 84), and the adder trees merge
     - −350
     - −12,000
     - −1.4
   * - leaf clock gates
     - groups of eight or more register bits that share a load enable get a
       ``cr_clock_gate`` and lose their hold multiplexers (902 such bits draw
       2.74 mW in 1.1, most of it at their clock pins while they hold). Each
       gate's enable is exactly the old multiplexer's select: every load,
       synchronous clear, reload and reset term. The count is net of about
       100 gates.
     - −800
     - −7,000
     - −1.5
   * - lock detector and accumulator
     - squarers and sums narrowed to proven bounds, the accumulator's squares
       summed before they are registered, the seed offset compared when it is
       formed. The seed bits of the row above are not counted again.
     - −350
     - −7,000
     - −0.3
   * - estimator products
     - the fourth-power stage and the butterfly register the sums and
       differences that the next stage reads instead of the products, at full
       width before the shift. The unread product bits of the row above are
       not counted again.
     - −150
     - −6,000
     - −0.6
   * - hold in shift mode
     - a flow stage repairs hold on extracted wires with the shift
       constraints, at the slow and fast corners, to the same margin (a
       finding of the 1.1 review)
     - +30
     - +200
     - 0
   * - total, estimated
     -
     - 39,250
     - 524,500
     - 37.4

The estimate meets the area and power goals and misses the cell goal by
about 750 cells, against a spread of the layout of about 0.5% (200 cells)
from run to run. The cell goal is therefore at risk. The next candidates are
the hold and delay cells (740 in a fresh layout) and the ``scan_en`` tree,
which placement builds with 615 buffers where the fanout limit needs about
430. If the measured count still misses, the goal stays open with its figure
and cause.

Sign-off's ``power_mw`` (35.80 mW for 1.1) is the command's own figure: the
whole netlist with its parasitics, SRAMs included, over its own gate-level
run of the bench's workload at the signed-off period. Its activity is not the
idle-power step's window, so the table's estimates are not in its terms. The
standard-cell items lower both, and we expect ``power_mw`` to fall with them.

The items below were tried or weighed and are not taken, each for the reason
given.

- An early SRAM clock built by the tree from a latency on the SRAM clock pins
  (run r15g). The tree put the SRAM clocks 0.35 ns early, but rebuilt the
  register tree around them: ``clk`` skew rose from 0.23 to 0.47 ns and the
  layout grew by 400 cells. The early clock is instead built after the tree
  (SRAM clocks, below).
- A smaller hold margin. 0.10 ns stays, since no record gives a better basis
  for flop ends than for the SRAM inputs it was set for. A margin of 0.05 ns
  before extraction, with 0.10 ns kept after it, padded more (run r16f).
- Synthesis for area or power. Area as the goal saved 0.03%. Power as the
  goal cost 0.8% more area and inferred no clock gates, because the kept
  registers keep their enable cells.
- Timing-driven placement without its own repairs (run r15f). The later
  repair inserted 2,039 buffers instead, for the same count and 5,000 µm²
  more.
- Placement that spends slack for area (run r15e), and repair of few cells at
  a time at global route (run r15d): no gain.
- The placement estimate's wire RC fitted to extraction like the layers'
  (run r19): 414 cells fewer on one netlist and 370 more on the netlist that
  synthesis makes with it, inside the spread between runs.
- Rebuilding every constant net from its tie cell, the reset tie's buffer
  tree included (run r15h): 570 shared tie cells replace 145 ties
  and 442 buffers, no fewer cells, and the spread of the runs (about 0.5%)
  hides the rest.

SRAM clocks
~~~~~~~~~~~

The SRAMs' hold on address and data is about 1 ns at the slow corner, and
with the macros on the leaves of the estimator's branch the bank data inputs
fell up to 0.69 ns short of the hold margin before repair. In a fresh layout
about 300 hold and delay cells sit in front of SRAM pins. After the tree is
built, each macro's clock pins are therefore fed by a chain of ``buf_16``
repeaters, one every 300 µm, from the first net of the estimator's branch
behind its root gate. The macros are then clocked about 0.38 ns ahead of the
registers' mean at the slow corner (0.24 ns typical, 0.16 ns fast). The read
paths from the macros gain the same time, and the paths into them give it up
from about 5 ns of slack. The skew target applies to the registers, as
sign-off measures it, and the clock report gives the SRAM pins' arrival apart.
The insertion limit holds for them as well.

Drop-in floorplan
~~~~~~~~~~~~~~~~~

The floorplan keeps release 1.1's: the outline, the macro rows with a channel
of 309.96 µm (the content of 1.2 would give 313.74 µm, which would move the
north row and the supply pieces over the east column), and every signal pin
at its 1.1 place, read from the list that ``make lef-pins`` checks. This cost
about 720 cells and 4,200 µm² against pins placed for the new netlist (run
r16).

Measured
~~~~~~~~

On the layout of release 1.2 (run r19, sign-off figures):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - goal
   * - standard-cell area
     - 586,918 µm²
     - 531,449 µm²
     - 528,200 µm²
   * - placed standard cells
     - 42,787
     - 39,826
     - 38,500
   * - registers
     - 3,311
     - 2,878
     -
   * - hold and delay cells
     - 729
     - 966
     -

The area and cell goals are missed, by 0.6% and 3.4% (run r17, before the
changes of the section below, missed them by 0.7% and 3.6%). The estimator's sums
in place of its products (the row "estimator products" above) saved 116
registers in synthesis but cost 517 cells in the layout for 283 µm² less, so
they were taken out again. The rest of the gap is the fanout limit's buffers,
the hold cells and the drop-in floorplan. Both goals stand open in
``tb/pending`` with their figures.

Scan chains are stitched afresh by location, eight chains balanced to within
one flop, with a lockup latch only where a chain crosses from one clock to the
other. Their lengths go into the integration notes, and the test patterns must
be generated again for 1.2.

RC correlation in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of run r17 missed the correlation bar on five reset paths. Two
changes followed (run r19). The repair on the first global route is a stage
of its own, and the route stage routes every net afresh, since the repair's
session kept the routes of split nets and one reset net kept its parent's way
round the north row. And the wire RC of the estimates takes per-layer factors
fitted to extraction on this block, with each via at the LEF's resistance,
which brought the mean error of the 500 worst paths from +1.75% to +0.10%.

One path is still over the bar (+15.4%). Global routing fills the gaps of the
north macro row to about 85% of their tracks, where the detailed router fills
nearly all of them, and sends 9 to 17 nets a layout round by another gap, 1 to
1.5 mm further, where the detailed route goes straight. The
estimate is then pessimistic on the paths through them. A length limit on
those nets, longer congestion repair and a placement region for the estimator
did not help (run r19). Release 1.3 treats the cause in the floorplan (North
row gaps, above, and Release 1.3, below).

Checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built from the main tree, into which the 1.1 patch was folded.
Releases 1.0 and 1.1 stay buildable from commit 6afaa43 (``RELEASE=1 make
signoff`` there). ``signoff/siaya_cr.toml`` carries the three goals above,
and a goal that the final layout misses stands in ``tb/pending`` with its
figure and cause. Beside the checks of 1.1, release 1.2 has these:

- Each changed module is proved equal to its 1.1 version at its ports, from
  reset. Since release 1.3 every proof finishes, ``cr_lock`` and
  ``est_accum`` by induction. The proofs and their limits are listed in
  tb/README.rst.
- ``make lockstep`` builds the 1.1 RTL (commit 8525cf3) beside the current
  RTL, drives both with every run of the testbench and compares every output
  port at every edge of both clocks. The testbench alone accepts outcomes that
  the interface leaves free, which the lockstep run does not.
- The finish stage checks functional setup and hold at both corners on
  extracted wires after the shift stage, and stops on a miss.
- The stage-margin and RC correlation checks run on the 1.2 database, since
  recovering slack brings endpoints nearer the margins.
- The kit's extra DRC rules run on the 1.2 GDS, and a filled copy of it is
  checked against the density rules.
- ``make lef-pins`` holds the hand-off LEF to the 1.1 pin and strap list, and
  the integration notes compare the port arcs of the 1.2 Liberty with 1.1's.

Release 1.3: the north row's gaps
---------------------------------

Release 1.3 keeps the RTL, the synthesis netlist, the pins, the straps and
every margin of 1.2, and changes the floorplan of the north macro row. The
gap at the core's west edge is closed, and the gaps either side of
``u_cap1`` widen from 20.16 to 30.24 µm (North row gaps, above). With 20 µm
gaps the global router sent 9 to 17 nets a layout round the row that the
detailed router took straight through, and one of them on the 500 worst paths
made the estimate 15.4% slow. With the wider gaps none or one net a layout
goes round, none on the worst paths in five layouts, and no path of the 500
is over 10% (runs/r21_crossings.rst).

Two flow changes come with it. The clock root cells are put on sites of the
top row and fixed before legalization, which had once moved an enable flop
45 µm from the clock pin, past the 40 µm that the tree stage allows. And the
mouth blockage of each gap starts at the lower of its two macros' tops.

Measured on the layout of release 1.3 (run r21, sign-off figures unless
noted):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 1.3
     - goal
   * - standard-cell area
     - 531,449 µm²
     - 534,250 µm²
     - 528,200 µm²
   * - placed standard cells
     - 39,826
     - 39,924
     - 38,500
   * - RC correlation, worst of 500 paths
     - +15.43%
     - −5.84%
     - within 10%
   * - nets routed globally 200 µm longer than in detail
     - 9, one on the worst paths
     - 1, none on the worst paths
     - none on the worst paths
   * - wire length
     - 1,809,205 µm
     - 1,773,859 µm
     -

The area and cell goals stay missed. The floorplan change moved them by
+2,801 µm² and +98 cells, inside the spread between layouts of one netlist,
and their causes are those of 1.2. Sign-off's setup figure and the flow's
differ by the Liberty revision each reads (run r21 record), and the flow keeps
the kit's, the slower of the two.

Checks of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The checks of 1.2 hold, and ``make gap-crossings`` joins the own checks of
``make signoff``: it fails when a net of the 500 worst paths is routed
globally more than 200 µm longer than in detail, and its self-test must see
such a net rejected. The floorplan stage stops when ``u_bank1``, ``u_bank0``
or ``u_twiddle`` leaves its 1.1 place, and ``make lef-pins`` holds the LEF to
1.1's pins and straps as before.


Release 1.4: spare cells and metal-only ECO
-------------------------------------------

Releases 1.0 to 1.3 hold no spare cells, so any change after tape-out needs
new base layers. Release 1.4 keeps the 1.1 function, register map, ID, port
behaviour and locked testbench, the 1.3 outline, macros, pins and TopMetal1
straps, and adds spare cells to the floorplan together with a scripted
metal-only ECO stage.

Spare cells
~~~~~~~~~~~

Count and mix. The spares are grouped in clusters of 21 cells, and every
cluster holds the same mix. The types follow the netlist's own cell use
(release 1.3, run r21) and what the 1.1 change needed (run r11: 28 gates, one
``clk`` and two ``axil_clk`` registers, 7 delay cells, 2 fanout buffers):

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - cell
     - per cluster
     - basis
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - every register of the design is this scan flop with reset (2,878 in
       r21); the 1.1 change needed one ``clk`` register
   * - ``sg13g2_sdfrbpq_1`` on ``axil_clk``
     - 2, register block only
     - the 1.1 change needed two ``axil_clk`` registers in the register block
   * - ``sg13g2_nand2_1``
     - 4
     - the most used gate of the 1.1 cone once mapped onto the spare types
       (27 of 52)
   * - ``sg13g2_nor2_1``
     - 2
     - 3,412 in the netlist, 8 of the mapped 1.1 cone
   * - ``sg13g2_xnor2_1``
     - 1
     - 4,213 XOR and XNOR gates (compares, toggles)
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - the AOI and OAI forms (2,943 a21oi, 4,175 o21ai, 3,684 a22oi)
   * - ``sg13g2_inv_1``
     - 1
     - the most used cell (4,247), 7 of the mapped 1.1 cone
   * - ``sg13g2_mux2_1``
     - 1
     - read multiplexers and enables, as in the 1.1 read path
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - fanout splits and long new nets (1.1 needed two)
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on new short paths (1.1 needed seven delay cells)
   * - ``sg13g2_slgcp_1``
     - 1
     - the design's clock gate, for a gated register added by an ECO
   * - ``sg13g2_tielo``
     - 4
     - ties the 32 inputs of the cluster at the Liberty fanout limit of 8

The ECO stage maps a cone again onto the seven logic types (NAND2, NOR2,
XNOR2, A21OI, O21AI, INV, MUX2) and a buffer, which express any function. The
28 gates of the 1.1 cone map onto 52, of which 27 are NAND2, 8 NOR2 and 7 INV,
so a change of that size in the register block uses nearly every gate spare
within reach of it (R56). The clusters add up to about 800 cells, 2% of the
39,924 placed cells of release 1.3.

Reach. A spare used by an ECO adds up to two wires, from the logic to the
spare and back, and each is driven by a drive-1 output at worst. We hold each
wire to 0.5 ns at the slow corner, so that the two cost no more than 12% of
the 8.33 ns period, and take the slowest arc of the weakest spare type, the
rise of ``o21ai_1`` at about 10.6 kΩ in the slow Liberty (``nand2_1`` falls at
6.8 kΩ, ``inv_1`` rises at 4.4 kΩ). The mean wire of Metal2 to Metal5 in the
flow's layer RC is 0.66 Ω/µm and 0.153 fF/µm, so that arc costs 1.62 ps/µm,
and the wire's own RC adds 4.5 ps at 300 µm. The reach is therefore 300 µm
(0.49 ns), measured Manhattan from cell centre to cell centre, and every logic
cell must have a spare of each type within it. The ECO stage checks the paths
it makes on extracted wires in any case.

Placement. The clusters stand on a grid of 6 columns by 5 lines over the core
(294 by 235 µm), so no point is more than 265 µm from a cluster centre and the
cluster's own width stays inside the reach. A second grid on the centres of
the squares raises the density by about 1.4 times in the tracking band (lanes,
loop and lock, 150 to 1,660 µm by 790 to 1,180 µm) and in the estimator's
control (760 to 1,240 µm by 330 to 845 µm), where changes are most likely. A
centre under a macro, its halo or a gap-mouth blockage moves to the nearest
free point, searched in rings of 10 µm and clear of the keepouts by the
cluster's width. It is left out where it would come within half a grid step of
another centre, which leaves 37 clusters. Clusters in the register block (830
to 1,250 µm by 700 to 1,180 µm) hold the two ``axil_clk`` flops as well.
``make spare-reach`` measures the distance from every logic cell to the
nearest spare of each type (maximum and 95th percentile) on the final layout,
and fails above the reach. Its self-test must see eleven bad inputs rejected,
among them a layout without one kind and one without the clusters west of a
cut.

Placed early. The spares are created in the floorplan stage, after the power
grid and before global placement, as fixed instances on three rows of the
cluster, so the placer, the tree builder and the router work around them and
the fill closes the gaps beside them. The flow places no tap cells on this
kit, and sign-off's placement check, which looks for taps where a kit needs
them, passes with the spares (run r24).

Ties and pins. Gate and clock-gate inputs go to the cluster's own tie cells,
at most 8 pins each, and outputs stay open. Gates, ties and tie nets are
``dont_touch``, so repairs and the tie sharing of the place stage leave them
alone. A spare flop is complete except for its data. Its reset pin is on the
synchronized reset that resets most of its domain's flops (nets driven by a
tie cell do not count), ``SCE`` is on ``scan_en``, ``D`` is on a tie, and the
scan stitch takes it into the 8 chains by location like any other flop, so
an ECO needs no lockup latch, which the 1.1 change did. A ``clk`` spare's
clock pin is on the branch of a root gate, the tracking gate's in the band
(above 700 µm) and the estimator gate's elsewhere. Both gates close while
the block idles and open in shift, so the spares draw no idle clock power
and still shift. An ``axil_clk`` spare is on the free ``axil_clk`` branch,
like the register block. A register of the 1.1 kind, on the free ``clk``
branch, takes a spare flop in the ECO and moves its clock pin to a leaf of
the free branch that is below the fanout limit of 8. The spare flops are left
without ``dont_touch`` because the tree builder refuses such a sink. The
spare clock gate is tied off and left for a change made by hand, since it
would need a clock leaf and ``scan_en``.

Names. Every spare instance begins with ``spare_``: a cell is
``spare_cNN_TYPE_K`` (``spare_c07_nand2_1_0``), an ``axil_clk`` flop
``spare_cNN_axil_sdfrbpq_1_K``, and a tie net ``spare_cNN_tielo_K_net``. No
other instance of the design begins so, so the hand-off list and any
sign-off exception can name the spares by this prefix and nothing else. Sign-off needed no ``allow`` or
``inserted`` entry for the spares: structure, equivalence, RTL comparison,
crossings and LVS pass with them as they are (runs r24b and r24), so no check
is loosened for them or for the design's own logic.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco-metal ECO_PATCH=eco/NAME.patch`` changes the routed database of
release 1.4 in its metal and via layers only:

- The patch is applied to a copy of the sources, which is synthesized with the
  release settings, and the changed cones are found against the routed
  netlist, as for the 1.1 ECO.
- The cone's gates are mapped again onto the seven spare logic types, and the
  mapping is proved equal to the synthesized cone before it is used.
- Each gate takes the nearest free spare of its type within reach of the
  cell's place (the mean of what it connects to). An inverter may take a
  NAND2 or NOR2 with its inputs joined, and a constant the net of a spare tie
  with room. Each register takes the nearest free spare flop of its clock
  branch, or one of its clock that moves to a leaf of that branch with room.
  No instance is added, removed, moved or resized, and fill stays where it
  is. A clock gate in the cone stops the stage.
- A spare's inputs leave their tie, and its pins join the cone's nets. Pins of
  routed cells that the patch moves to new nets leave the old ones. Gates left
  driving nothing stay in place with their outputs open, and the record lists
  them. Their own inputs stay connected, so their fan-in still switches.
- A new path short of the hold margin takes a spare delay cell or, with none
  near, a spare buffer, and a net taken over the fanout limit a spare buffer.
- The touched nets are routed again incrementally. Setup and hold at both
  corners on extracted wires must be met, and the stage then writes the
  database, netlist and GDS. An antenna violation stops it, since a diode
  would be a new instance.

The stage stops with a message and a non-zero status when the cone needs more
spares of a type than lie free within reach, naming the type, the count
needed, and the spares within reach and free there. ``eco/`` holds a trial
patch (a second sticky status bit from the tracking band to the register
block) and a patch made to need more ``axil_clk`` flops than the register
block's clusters hold. The trial is not a release: the RTL on main, the model
and the locked testbench stay those of 1.1.

The trial's layout is signed off with its own configuration in its own folder.
Its ``[frozen]`` start is the 1.4 database, with base layers, pins and outline
kept, ``equiv`` compares it with the patched synthesis and ``rtl`` with the
patched RTL, and timing, routing, antennas, DRC and LVS run as for the
release. The locked testbench checks the 1.1 function, which the trial
changes, so the function group is left out unless the trial's own expectations
are written.

Timing sessions
~~~~~~~~~~~~~~~

The SDC sets the port latencies from a register's clock arrival when it is
read. The project's own timing sessions read the parasitics first, as sign-off
does, so the latencies come from the extracted tree.

Checks of release 1.4
~~~~~~~~~~~~~~~~~~~~~

The checks of 1.3 hold on the 1.4 layout, with 1.3's figures as bars where
they are not limits: RC correlation (mean within 3%, every path within 10%),
stage margins, skew and insertion delay, idle power within 15% of 1.3's,
drop, DRC, LVS and antennas, the kit's extra rules and the trial fill, the 20
release proofs, and the mutants. ``make spare-reach`` and its self-test and
the self-test of the cone mapping (``make eco-spare-map-selftest``, which
must see a wrong mapping and an incomplete type list refused) join the own
checks of ``make signoff``, and CI runs the reach check on the placed design.
``make handoff`` writes the spare list (instance, type, place) from the final
database. The stage itself is tried on a patch of its own under ``eco/`` and
must refuse the patch made to need more flops than lie within reach.

Release 1.5: F_ESCAPED by a metal-only ECO
------------------------------------------

Release 1.5 adds the sticky status bit ``F_ESCAPED`` (``STATUS[10]``,
interface.rst, Escape of F) and raises ``ID[15:8]`` to 3. The change is made
in metal and vias alone, through the spare cells of release 1.4, on the 1.4
routed database. The base layers, pins, outline and every instance of 1.4
stay as they are. The sources on main stay those of 1.4, and the change stands
as ``eco/release_1_5.patch`` (RTL, model, testbench and ``design.json``), so
that ``tb/`` and ``tests/cases/`` keep equal to the locked copies.

The patch
~~~~~~~~~

- ``F_ESCAPED`` as the trial patch gives it (``eco/README.rst``): the flag is
  judged one ``clk`` cycle after the update, from F and two registered flags
  in ``cr_loop``, and crosses to the register block by a toggle as
  ``LOCK_LOST`` does. Five new registers: three on ``clk`` and two on
  ``axil_clk``.
- ``ID`` version 3.
- The ``cr_lock`` assertion ``window_end_apart_from_pass_end`` fails only on
  flags known to be high. In four-state runs it failed at the first ``clk``
  edge, and in the gate bench at the second. The cause is the reset
  synchronizer, which has no clear: its output is unknown until it has
  sampled the port twice, and a run may also start with the port high, so
  the lock flags stay unknown until the first reset. ``disable iff (!rst_n)``
  does not disable on an unknown reset, and the AND of two unknown flags
  failed. The netlist of 1.4's sources with this change alone is byte for
  byte the 1.4 netlist (run r28a), and the assertion still fires on a copy
  whose pass end meets a window end.
- The testbench gains the run ``f_escaped``, and its ``ID`` expectation moves
  to version 3. Every 1.4 run stays in with its checks.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

``make release-1-5`` runs the metal-only stage into ``build/release_1_5``
and writes the hand-off views there. The cones come from the patched
synthesis as for the trial, with one addition. Two read data flops change
(``s_axil_rdata[8]`` for ``ID`` and ``[10]`` for the new bit), and synthesis
builds their read multiplexers afresh, so no inner net matches a routed one
and the copied cones came to 36 gates, 70 once mapped, 54 of them in the
register block. The spares within reach there (300 µm, measured as the stage
does, in x plus y) are 24 NAND2, 10 NOR2 and 5 INV, and the stage would have
refused the cone. The cone finder now tries, for a changed endpoint whose new
function only adds ones to the old one, the old net OR an AND of up to three
literals (routed nets or new registers' outputs, either polarity). The
candidates come from random patterns and must hold on all 1,048,576 of them.
Random patterns prove nothing, so the equivalence of the patched synthesis
with the 1.5 layout decides (sign-off's ``equiv`` and ``make
release-1-5-equivalence``).

- ``ID`` bit 8: ``rdata[8]`` takes the old D OR (``net2177`` AND
  ``u_regs._0400_``). ``net2177`` is the ``ID`` address decode of 1.4 (equal
  to ``read_word`` = 0 on the patterns), and the search chose the second net.
  So the ``ID`` change is made through spare gates on nets that the register
  block already routes, and not through a tie: synthesis folded the ``ID``
  constant into the read multiplexer, so no tie drives it.
- ``STATUS[10]``: the old D OR (``f_escaped`` AND ``net2125`` AND
  ``u_regs._0148_``), where ``net2125`` lies inside the ``STATUS`` address
  decode.
- The old D nets keep their hold cells, and no gate of 1.4 is opened.

The cone is then 16 gates and 5 registers, 34 gates once mapped (18 in the
register block).

Sign-off of 1.5
~~~~~~~~~~~~~~~

``signoff/siaya_cr_1_5.toml`` holds the same locked limits and the own goals
of 1.4 (area, cells, ``power_mw``), a ``[frozen]`` section against the 1.4
final DEF that keeps base layers, pins and outline, and goals of 0 on cells
added, moved and resized. Its design is the patched copy, so the function
group runs on the 1.5 RTL and bench: the bench, both netlists (the patched
synthesis and the 1.5 routed netlist), coverage and mutants. The area and
cell goals stay open as at 1.4, under their own pending rows, and the release
bars therefore fail on them.

The locked testbench checks release 1.4's ``ID``, so the bench that signs off
1.5 is the patched copy in ``build/release_1_5/src/tb``, which no lock holds.
The hand-off names it.

The own checks of 1.4 run on the 1.5 database with ``make release-1-5-*``
targets, in the release folder. Release proofs against 1.1 apply to the files
that the patch leaves alone and to ``cr_lock.sv``. ``make
release-1-5-lockstep`` runs the 1.5 RTL beside 1.4's in every bench run with
read data bits 8 and 10 left out of the compare. ``make release-1-5-masks``
fails where a layer other than Metal1 to Metal5 and Via1 to Via4 differs from
1.4's GDS, and lists the masks that do.

Release 1.6: estimator mends, laid out anew
-------------------------------------------

Release 1.6 keeps the function and register map of release 1.5 and mends
four faults (design_review.rst, R81 to R84). ``ID[15:8]`` rises to 4, so
that software can tell a block with the mends. The change stands as
``eco/release_1_6.patch``, applied after ``eco/release_1_5.patch`` to a copy
of the main sources, and ``make release-1-6`` lays the copy out by the whole
flow in ``build/release_1_6``. It is a new layout, not a metal-only change:
the first mend adds registers and a clock gate, every register stays on the
scan chains, and the result is a full routed database with its own spare
cells, from which the metal-only stage can start again. The outline, the
signal pins and the TopMetal1 straps stay those of release 1.1
(``make release-1-6-lef-pins``), and every mask changes.

The mends
~~~~~~~~~

- End of sampling. A run can abort only until it has taken the group of its
  last sample. ``est_ctrl`` judges this in R0, where the gap count judges the
  input, by counting the run's groups on the capture's schedule: a 12-bit
  place within the stride of 2,960 groups and a 4-bit spectrum count, and a
  flag that falls when the group of sample 511 of spectrum ``SPECTRA_M1`` is
  taken. These 17 registers, behind a clock gate of their own, replace the
  5-bit count of captured spectra, which followed ``est_capture`` six edges
  later.
- Window strobes. The twiddle write and the spectrum read of a window access
  need the window request as well as the state. A register reset alone clears
  the request, its address and its data together, so a state that has
  already moved on can no longer write a cleared word to a cleared address.
- Estimator gate in continuous mode. A continuous run starts on the group in
  R0, and ``est_busy`` rises only at that edge. The lane 0 group in R0 now
  wakes the estimator's root gate as the input port does, so the run's second
  edge, where the gap count may already count, is always clocked.
- Window answer during a core reset. The core reset clears the core's answer
  toggle before the register end's copy of it, and the difference read as an
  answer. The register end now takes an answer only with the core out of
  reset, so such an access ends with SLVERR.

The testbench that signs off 1.6 is the patched copy, with four new runs
(``abort_end``, ``twiddle_reset``, ``continuous_gap`` and
``window_core_reset``), each of which fails on the sources without its mend.
The locked testbench on main checks release 1.4's ``ID`` and stays as it is.

Sign-off of 1.6
~~~~~~~~~~~~~~~

``signoff/siaya_cr_1_6.toml`` holds the locked limits and the own goals of
1.2 to 1.5 (area, cells, ``power_mw``), with the patched copy as its design,
so that the function group judges the 1.6 RTL, bench and netlists. Every own
check of ``make signoff`` runs on the 1.6 database as ``make
release-1-6-TARGET``. Release proofs against 1.1 run again on ``cr_lock``,
``est_capture`` and ``cr_pkg``, whose function does not change, and leave out
the files whose function changes on purpose (``make
release-1-6-equiv-release``). Lockstep against 1.1 does not apply.
