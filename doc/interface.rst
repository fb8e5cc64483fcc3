Siaya-CR interface
==================

Siaya-CR takes ``LANES`` symbols per ``clk`` cycle from timing recovery, removes
the carrier frequency and phase, and passes the corrected symbols with a lock
flag to the demapper. Registers sit on a 32-bit AXI4-Lite slave clocked by
``axil_clk``. This note gives everything that is seen at the ports and
registers. The arithmetic behind the stream is in the plan (plan.rst).

``LANES`` is 4 in this build, so the streams are 80 bits wide.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, sampled by ``clk`` through a two-stage synchronizer, so it takes effect and ends at the second rising ``clk`` edge after it changes
   * - ``axil_clk``
     - in
     -
     - register clock, 60 MHz, divided outside from the source of ``clk``. Its rising edges arrive within 0.3 ns of every other ``clk`` rising edge at the pins.
   * - ``axil_rst_n``
     - in
     - async
     - register reset, active low, sampled by ``axil_clk`` in the same way
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - a group of ``LANES`` symbols is present (no ``tready``: every valid group is taken)
   * - ``s_axis_tdata[20*LANES-1:0]``
     - in
     - ``clk``
     - lane k carries I in bits ``20k+9:20k`` and Q in bits ``20k+19:20k+10``, two's complement, lane 0 earliest
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - a corrected group is present
   * - ``m_axis_tdata[20*LANES-1:0]``
     - out
     - ``clk``
     - corrected symbols, same format as the input
   * - ``m_axis_tuser``
     - out
     - ``clk``
     - lock flag
   * - ``s_axil_*``
     - both
     - ``axil_clk``
     - AXI4-Lite slave: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the valid and ready pairs. No ``prot`` signals.
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate. Held low in functional use.
   * - ``scan_mode``
     - in
     -
     - scan mode, bypasses the reset synchronizers. Held low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - eight scan chains. ``scan_out`` reads 0 in functional mode before the chains are stitched in the layout.

Symbol stream
-------------

A group is taken at every rising ``clk`` edge at which ``s_axis_tvalid`` is
high. A group taken at edge ``a`` leaves on ``m_axis_tdata`` with
``m_axis_tvalid`` high during the cycle that follows edge ``a + 5`` (a fixed
latency of 5 cycles). Invalid input cycles give invalid output cycles with the
same latency, so the output has the same pattern of gaps as the input.

``m_axis_tdata`` changes only together with a valid group. Between valid groups
it holds the last group sent, and it is zero after reset. ``m_axis_tuser`` is the
current lock flag in every cycle, valid or not.

Nothing is taken while the core is in reset. The core is in reset from the
second rising ``clk`` edge at which ``rst_n`` is low, and ``m_axis_tvalid`` is
low from that edge on. After ``rst_n`` rises, the first group taken is the one
present at the third rising ``clk`` edge at which ``rst_n`` is high.

``m_axis_tuser`` follows the lock decision of each window (plan.rst, Lock). It
also falls at the end of a pass: when no group has been taken at ``G``
consecutive rising edges, with ``G`` = max(``ABORT_GAP``, 4), the flag is low
from the fifth edge after the last of them, and the next lock window starts
empty. ``ABORT_GAP`` = 0 keeps the flag and the window through any gap. A new
``ABORT_GAP`` that reaches the core during a gap applies to the count of idle
edges so far, which stops at the old ``G``: the clear comes when that count
reaches the new ``G``, and not in that gap if the count has already reached it.
After ``ABORT_GAP`` = 0 the count stands at 4 however long the gap, so a new
value above 4 clears the flag later in that gap.

Register map
------------

Addresses are byte addresses. Bits 1:0 of an address are ignored. Every
register is 32 bits, and unlisted bits read 0. ``wstrb`` selects the bytes that
a write changes in the RW registers. A write to an RO register answers OKAY
and changes nothing, except that a 1 written to ``STATUS[9]`` with ``wstrb[1]``
set clears ``LOCK_LOST``, and a 1 written to ``STATUS[10]`` with ``wstrb[1]``
set clears ``F_ESCAPED``. A write to a command or window register
(``F_MANUAL`` load, ``EST_CMD``, ``TW_DATA``) acts on the whole word whatever
``wstrb`` holds, as long as one strobe is set.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4352_0404
     - [31:16] 0x4352, [15:8] version 4 (3 in release 1.5, 2 in releases 1.1 to 1.4, 1 in release 1.0), [7:0] ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``LOOP_EN``: loop corrections applied. [2:1] ``MODULATION``: 0 QPSK, 1 OQPSK, 2 16APSK (4+12), 3 taken as QPSK. [4] ``AUTO_SEED``. [5] ``CONTINUOUS``: estimator runs again after each run.
   * - 0x008
     - ``LOOP_GAIN``
     - RW
     - 0x0000_160B
     - [4:0] ``K1``, proportional gain 2^-K1. [12:8] ``K2``, integral gain 2^-K2.
   * - 0x00C
     - ``RING``
     - RW
     - 0x0001_2000
     - [19:0] ``RING_TH``: a symbol with I² + Q² above this is on the 16APSK outer ring
   * - 0x010
     - ``LOCK_CFG``
     - RW
     - 0x0000_0A30
     - [7:0] ``LOCK_TH``: lock share in 1/256. [11:8] ``LOCK_WIN``: window of 2^LOCK_WIN counted symbols (values under 4 act as 4).
   * - 0x014
     - ``EST_CFG``
     - RW
     - 0x0400_7007
     - [3:0] ``SPECTRA_M1``: spectra per run minus one (1 to 16). [15:8] ``PEAK_TH``: peak share of the mean bin in 1/16. [31:16] ``ABORT_GAP``: cycles without a valid group that end a pass. They abort a run that has its first group and waits for further samples, and clear the lock flag (0: neither).
   * - 0x018
     - ``F_MANUAL``
     - RW
     - 0
     - [31:0] frequency word. Every write also loads the register's new value into the NCO frequency F, bytes that ``wstrb`` leaves included.
   * - 0x01C
     - ``EST_CMD``
     - WO
     - 0
     - [0] ``START``: writing 1 starts an estimator run. Reads 0.
   * - 0x020
     - ``STATUS``
     - RO, [9] and [10] W1C
     - 0x100 in core reset, else 0
     - [0] ``LOCK``. [1] ``EST_BUSY``. [2] ``EST_DONE``: the last run completed, 0 from the start of a run until it ends. [3] ``SEED_VALID``: the last completed run found a peak. [4] ``NO_PEAK``: the last completed run found none. [5] ``ABORTED``: the last run was aborted, 0 from the start of a run until it ends. [6] ``SEED_LOADED``: the last load of F came from a seed. [8] ``CORE_RESET``: the core is in reset. [9] ``LOCK_LOST``: ``LOCK`` was lost during a pass since the bit was last cleared (see Loss of lock). Release 1.0 has no bit 9 and reads it as 0. [10] ``F_ESCAPED``: a loop correction took F out of the seed span since the bit was last cleared (see Escape of F). Releases before 1.5 have no bit 10 and read it as 0.
   * - 0x024
     - ``SPECTRA``
     - RO
     - 0
     - [31:0] spectra completed since core reset (wraps)
   * - 0x028
     - ``PEAK_BIN``
     - RO
     - 0
     - [8:0] peak bin of the last completed run
   * - 0x02C
     - ``PEAK_VALUE``
     - RO
     - 0
     - [31:0] accumulated value at the peak bin
   * - 0x030
     - ``F_CURRENT``
     - RO
     - 0
     - [31:0] NCO frequency word F now
   * - 0x034
     - ``SEED``
     - RO
     - 0
     - [31:0] frequency word computed from the last completed run's peak bin
   * - 0x040
     - ``TW_ADDR``
     - RW
     - 0
     - [7:0] twiddle word address, incremented by each successful ``TW_DATA`` write (wraps)
   * - 0x044
     - ``TW_DATA``
     - WO
     - 0
     - writing stores the word in twiddle entry ``TW_ADDR``: [15:0] cosine, [31:16] sine. Reads 0.
   * - 0x048
     - ``SP_ADDR``
     - RW
     - 0
     - [8:0] spectrum bin address, incremented by each successful ``SP_DATA`` read (wraps)
   * - 0x04C
     - ``SP_DATA``
     - RO
     - 0
     - reading returns the accumulated value of bin ``SP_ADDR``

Any other address answers DECERR (``2'b11``), reads returning 0, and a write
there changes nothing. Every other response is OKAY unless stated below.

The core works from its own copy of ``CTRL``, ``LOOP_GAIN``, ``RING``,
``LOCK_CFG`` and ``EST_CFG``. A write to any of these reloads the whole copy
within 4 ``clk`` cycles of the write response. The estimator takes its own copy
of ``MODULATION``, ``RING_TH``, ``SPECTRA_M1``, ``PEAK_TH``, ``ABORT_GAP`` and
``AUTO_SEED`` when the core takes ``START``, or at the first group of a
continuous run, so a change during a run applies to the next one.

Twiddle table
~~~~~~~~~~~~~

Software writes all 256 twiddle entries once after reset, before the first
estimator run. Entry t (0 to 255) holds cosine
``round(32767 cos(2πt/512))`` and sine ``round(32767 sin(2πt/512))``, where
round(x) is floor(x + 0.5). The memory is not reset, so a run before the table
is written gives meaningless spectra.

Window accesses
~~~~~~~~~~~~~~~

A ``TW_DATA`` write or an ``SP_DATA`` read reaches a memory in the core. Its
response waits until the core has taken it, at most 16 ``axil_clk`` cycles
after the request is accepted.

- While the estimator is idle the access is done, the response is OKAY and the
  address register increments.
- While the estimator is busy, or the core is in reset, the access has no
  effect, the response is SLVERR (``2'b10``), ``SP_DATA`` reads 0, and the
  address register does not change.

The estimator is idle when ``EST_BUSY`` reads 0. It is busy from the moment the
core takes ``START`` (within 8 ``clk`` cycles of the write response), through
the wait for the run's first valid group, until the run completes or aborts. In
continuous mode it is busy from the first valid group that finds it idle until
that run ends.

Estimator runs
~~~~~~~~~~~~~~

The core takes ``START`` within 8 ``clk`` cycles of its write response, and the
run begins with the first valid group after that. With ``CONTINUOUS`` set, a
run also begins with any valid group that finds the estimator idle and no
window access waiting. The first group after a core reset, taken at the third
rising ``clk`` edge with ``rst_n`` high, opens no run. A run waits for its first
group without a time limit. It
takes ``SPECTRA_M1 + 1`` spectra and then sets ``EST_DONE``, ``SEED_VALID`` or
``NO_PEAK``, ``PEAK_BIN``, ``PEAK_VALUE`` and ``SEED``. The spectra of a run take
fixed samples of the valid groups counted from the run's first group: spectrum
n uses groups ``2960 n`` to ``2960 n + 511``. At full rate a spectrum therefore
completes every 2,960 cycles, and ``SPECTRA`` counts them. ``PEAK_BIN``,
``PEAK_VALUE``, ``SEED`` and ``SPECTRA`` may read the run's values up to 8
``clk`` cycles before ``EST_BUSY`` reads 0, and read them from then on.

Once a run has its first group, and until it has taken the group of its last
sample, it aborts when no valid group arrives for ``ABORT_GAP`` consecutive
cycles.
``EST_BUSY`` then reads 0 from at most 8 ``clk`` cycles after the last of
them, with or without traffic, and window accesses work again. The aborted
run drops its partial spectra, sets ``ABORTED`` and leaves the results of the
last completed run in place. After the group of its last sample a run
finishes without further input. The contents of the spectrum memory are
undefined after an abort or a core reset, until a run completes.

With ``AUTO_SEED`` set, a valid seed is loaded into F when ``LOCK`` is low, or
when the seed differs from F by more than one bin (2^21 / ``LANES`` in the
frequency word, as a signed 32-bit difference). Otherwise it is only reported
in ``SEED``. The seed is loaded within 4 ``clk`` cycles after ``EST_BUSY``
falls.

Loss of lock
~~~~~~~~~~~~

``LOCK`` falls in three ways: a window ends with the coherence test failed
(a loss), a pass ends after max(``ABORT_GAP``, 4) cycles without a valid
group, or the core is reset. Only a loss sets ``LOCK_LOST``. With
``ABORT_GAP`` at 0 no pass end clears the flag, so ``LOCK`` stays 1 through a
gap in the input, and a failed window in the next pass is a loss.

- A loss sets the bit at the first rising ``axil_clk`` edge after the ``clk``
  edge at which ``LOCK`` falls (its set edge). Losses come at most once a
  window of 16 or more counted symbols, so two never share a set edge.
- A write of 1 to ``STATUS[9]`` with ``wstrb[1]`` set clears the bit at the
  ``axil_clk`` edge at which ``s_axil_bvalid`` rises for that write (its clear
  edge). A loss whose set edge is the clear edge leaves the bit set. A loss
  with an earlier set edge is cleared with it.
- A read returns the bit as it stood just before the edge at which its
  ``s_axil_rvalid`` rises. A read can therefore show ``LOCK`` at 0 with
  ``LOCK_LOST`` still 0 for a loss whose set edge is that same edge, and the
  next read shows the bit set.
- The write response of ``STATUS`` is OKAY in every case, as in release 1.0.

The bit belongs to the crossing from the core to the registers, so either
reset clears it (see Reset of one domain alone).

Escape of F
~~~~~~~~~~~

Every seed that the estimator can load is a bin from −256 to 255 times 2^19,
so F lies in the seed span, −2^27 ≤ F < 2^27 as a signed 32-bit word, while
the loop tracks a carrier that the estimator could have found. A loop that
carries F out of the span has run away, and software should start a new
estimator run. ``F_ESCAPED`` (``STATUS[10]``, release 1.5) records that.

- A loop correction that takes F from inside the span to outside, in a
  ``clk`` cycle with no F load (``F_MANUAL`` or seed), is an escape. It is
  judged at the ``clk`` edge that follows the update (the escape's edge), and
  the bit sets at the first rising ``axil_clk`` edge after that (its set
  edge).
- Loads never set the bit, whatever value they load, and a correction in the
  cycle of a load is dropped (see Where requests meet). Corrections that keep
  F outside, or bring it back inside, do not set it either. Two escapes are
  therefore at least two ``clk`` cycles apart.
- A write of 1 to ``STATUS[10]`` with ``wstrb[1]`` set clears the bit at its
  clear edge, as for ``LOCK_LOST``. An escape whose set edge is the clear edge
  leaves the bit set. An escape with an earlier set edge is cleared with it.
  Bits 9 and 10 clear independently, and one write can clear both.
- A read returns the bit as it stood just before the edge at which its
  ``s_axil_rvalid`` rises, as for ``LOCK_LOST``.
- Either reset clears the bit, and it reads 0 while the core is in reset.

The bit crosses from the core to the registers as ``LOCK_LOST`` does. In the
repository, release 1.5 is release 1.4's sources with ``eco/release_1_5.patch``
applied.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write and read of one address accepted in the same ``axil_clk`` cycle
     - the read returns the value before the write
   * - write accepted after a read of the same address
     - the read returns the old value
   * - ``START`` while the estimator is busy
     - no effect, OKAY
   * - ``TW_DATA`` write or ``SP_DATA`` read while the estimator is busy
     - SLVERR, no effect, address unchanged
   * - ``START`` and a window access waiting in the same ``clk`` cycle
     - the window access is served first, the run starts after it
   * - a valid group in continuous mode while a window access waits
     - the access is served first, and the run begins with the first valid group after it
   * - an ``SP_ADDR`` write and an ``SP_DATA`` read accepted in the same ``axil_clk`` cycle
     - the read is served at the old address, and ``SP_ADDR`` then takes the written value
   * - ``F_MANUAL`` write and a seed load taking effect in the same ``clk`` cycle
     - F takes the ``F_MANUAL`` value, the seed is dropped and ``SEED_LOADED`` is 0
   * - ``F_MANUAL`` write and a loop correction in the same ``clk`` cycle
     - F takes the ``F_MANUAL`` value, the correction of F is dropped, the correction of the phase is applied
   * - two ``F_MANUAL`` writes before the core takes the first
     - F takes the second value only
   * - a configuration write during a run
     - the run keeps the configuration it started with
   * - any access while the core is in reset
     - plain registers work as usual, ``STATUS`` reads 0x100, a window access answers SLVERR with no effect, ``START`` and the ``F_MANUAL`` load are dropped (``F_MANUAL`` keeps the written value)
   * - a window access waiting when the core reset asserts
     - SLVERR, no effect (for a ``TW_DATA`` write that the core has already
       served, see Outcomes left free)
   * - access in the first cycle after ``axil_rst_n`` rises
     - held, and accepted at the third rising ``axil_clk`` edge with ``axil_rst_n`` high
   * - access in the first cycle after ``rst_n`` rises
     - plain registers as usual. A window access answers SLVERR until the core is out of reset (two ``clk`` edges), then completes normally
   * - a loss of lock and a clear of ``LOCK_LOST`` at the same ``axil_clk`` edge
     - the bit stays set
   * - a read of ``STATUS`` whose ``s_axil_rvalid`` rises at the clear edge of a write
     - the read returns the bit before the clear
   * - a clear of ``LOCK_LOST`` while the core is in reset
     - no effect, OKAY. The bit reads 0 throughout the reset
   * - an escape of F and a clear of ``F_ESCAPED`` at the same ``axil_clk`` edge
     - the bit stays set
   * - a clear of ``F_ESCAPED`` while the core is in reset
     - no effect, OKAY. The bit reads 0 throughout the reset

Outcomes left free
------------------

These outcomes are free within the bounds given, and a design may take any of
them. Software and the chip must not depend on one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - free outcome
   * - the core's configuration copy taking a written value
     - any ``clk`` edge from the one after the write is accepted up to 4
       ``clk`` cycles after its response
   * - the core taking a new ``TW_ADDR`` or ``SP_ADDR`` value
     - any ``clk`` edge before the core serves the next window access, which
       always uses the value written last
   * - the response to a window access while the core is in reset
     - SLVERR in any ``axil_clk`` cycle up to the bound of 16 above
   * - the block's state with ``scan_mode`` high
     - everything but scan shift and capture, including the values that a
       register reset leaves, since the reset synchronizers are bypassed
   * - the tracking gate after a configuration reload
     - open at one edge or more (plan.rst, Clock gating and idle power). No
       port shows how many.
   * - a memory's read data and address where no port can see them
     - the capture buffers' read port while they are written, and the twiddle
       memory's address while it is not enabled
   * - the core's configuration copy after a register reset alone
     - any ``clk`` edge after ``axil_rst_n`` rises, up to 4 ``clk`` edges after
       the second ``axil_clk`` edge with ``axil_rst_n`` high
   * - a read of an address accepted after a write of it and before that
       write's response
     - the old or the new value
   * - a read of ``STATUS`` (bits other than 9 and 10), ``SPECTRA``,
       ``PEAK_BIN``, ``PEAK_VALUE``, ``F_CURRENT`` or ``SEED``
     - the core's state at one ``clk`` edge from the one before the read is
       accepted up to the one at which ``s_axil_rvalid`` rises
   * - a ``TW_DATA`` write that a reset of either domain cuts off
     - entry ``TW_ADDR`` holds the written word or its old value, and no other
       entry changes. After a core reset the response is SLVERR, also where
       the core had already written the entry

Reset of one domain alone
-------------------------

Each reset clears the logic of its own domain, and both ends of every crossing
between the domains, so no event is lost halfway or appears on its own.

Both resets are sampled through two-stage synchronizers by the clock of each
domain that they clear. Every flop therefore enters and leaves reset just after
an edge of its own clock, and the memories' address and control inputs change
only after clock edges. Both clocks must run while a reset is low, and a reset
must stay low for at least two ``axil_clk`` cycles. The register domain is in
reset from the second rising ``axil_clk`` edge at which ``axil_rst_n`` is low
to the second at which it is high, and every ready and valid output of the
register port is low in that time.

Core reset alone (``rst_n`` low):

- the NCO (phase P and frequency F), the loop, the lock flag, the estimator and
  the core's configuration copy return to reset values, ``m_axis_tvalid`` is
  low and input groups are ignored;
- pending ``F_MANUAL`` loads, ``START`` commands and window accesses are dropped
  (a waiting window access answers SLVERR);
- the registers keep their values and stay accessible, except ``LOCK_LOST``
  and ``F_ESCAPED``, which clear and read 0 until a new loss or escape. A loss
  at the ``clk`` edge at which the core reset takes effect, or an escape whose
  edge (see Escape of F) is that edge, is not reported. ``LOCK`` is 0 when
  the core leaves reset and cannot rise within a window, so it cannot fall at
  the edge at which the reset ends;
- after release the core loads its whole configuration copy from the
  registers at the edge that takes the first group, so traffic resumes with
  the programmed modulation, gains and thresholds without a register write.

Register reset alone (``axil_rst_n`` low):

- the registers return to reset values and the AXI4-Lite port accepts nothing
  (all ready and valid outputs low);
- pending events are dropped, and a window access that the core is already
  serving finishes there with no response;
- the tracking path and a running estimator run carry on with the
  configuration they have. F and P are not touched;
- ``LOCK_LOST`` and ``F_ESCAPED`` clear. Losses at ``clk`` edges, and
  escapes whose edges come, up to the second rising ``clk`` edge at which
  ``axil_rst_n`` is high are dropped. A later one sets its bit at its set
  edge, or at the latest one ``axil_clk`` edge after the register domain
  leaves reset. ``LOCK`` itself is not cleared, so it can read 1 at once;
- after release the core reloads its configuration copy from the registers,
  now at their reset values, so ``LOOP_EN`` reads and acts as 0. The core takes
  the whole copy at one ``clk`` edge, and each stage uses the new values from
  that edge.
