Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it and reported faults with a failing case. Row R12 was found later,
by sweeps of the reference model. Rows R13 to R15 come from a second review of
the plan, made in the same way after sign-off. Rows R16 to R25 come from a
review of the change for release 1.1 (change_1_1.rst), made before its RTL
patch by a reviewer who had no part in it and was given the requirements, the
plan, interface.rst and the written change. Rows R27 to R37 come from a
review of the recovery plan of release 1.2 (plan.rst, Release 1.2), made in
the same way before its RTL changes landed. Rows R38 to R51 come from a review
of the floorplan change of release 1.3 (plan.rst, North row gaps), made by a
reviewer who had no part in it, after the trial layouts on the 1.2 netlist and
before the layout of the release. Rows R52 to R68 come from a review of the
spare cells and the metal-only ECO stage of release 1.4 (plan.rst, Release
1.4), made by a reviewer who had no part in them, on the trial layouts of the
1.3 netlist and before the layout of the release. Rows R69 to R80 come from
a review of the release 1.5 patch and its layout plan (plan.rst, Release 1.5),
made by a reviewer who had no part in them, after a dry run of the cone and
mapping steps and before the layout runs. Rows R81 and R82 are faults of
release 1.5 shown by simulation at its ports, and rows R83 and R84 come from
a review of every RTL unit for the same two causes (a decision taken from
state that lags the input it judges, and a strobe or answer taken from
crossing state that a reset of the other domain clears), made by a reviewer
who had no part in the mends, on the 1.6 sources with the first two mends. Every fix below is now in the plan (plan.rst and interface.rst). The last column names the testbench run
(``tb/siaya_cr_tb.sv``, selected by ``+test=NAME``) or the flow step that covers
the row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - P took a group's ``LANES``·F advance only when the group's correction
       arrived, so a group's phase depended on how many valid groups were in
       flight. One idle cycle at a 5 MHz offset rotated the next 24 symbols by
       15°, the half-width of the 16APSK outer ring, and by 45° at 15 MHz.
     - high
     - P advances by ``LANES``·F under the valid of the group entering (v0).
       Only the correction and the update of F wait for the group's own valid
       (v6).
     - ``test=gaps``: irregular gaps at +15 MHz, stream bit-exact against the
       model, whose own test holds the phase error from the carrier phase
   * - R2
     - Toggle crossings had one end in each reset domain. A core reset alone
       cleared the core's copy of a start toggle, and the first cycle after
       release started a run nobody asked for. A register reset alone did the
       same, and its asynchronous assertion could upset the sampling flop.
     - high
     - Both ends of every crossing pair are reset by either reset, each end
       through its own synchronizer. The core works from a configuration copy
       loaded on a crossing event or after a reset. Window accesses during a
       core reset answer SLVERR.
     - ``test=resets``: each reset alone during a pending start and a pending
       window access, with an access in the first cycle after release
   * - R3
     - A filtered decision-directed error could not tell lock from no lock in
       16APSK: the mean absolute error was 0.141 locked and 0.146 unlocked at
       9 dB.
     - high
     - The lock metric is the fourth-power coherence of lane 0 (every QPSK
       symbol, the 16APSK inner ring only) against a share of the mean \|y\|⁴.
     - ``test=lowsnr``: lock and loss of lock at 4 dB (QPSK) and 9 dB (16APSK)
   * - R4
     - Six macros did not fit two rows across a 1.80 mm core. The accumulator
       row needed 1,805 µm before halos.
     - high
     - North row ``u_cap0``, ``u_cap1``, ``u_bank1``. South row ``u_accum``,
       ``u_bank0`` under ``u_bank1``. ``u_twiddle`` turned into a column at
       the east end of the bank channel. 20 µm halos. Widest line 1,655 µm.
     - floorplan check in CI (``scripts/check_floorplan.tcl``) and the
       placement picture in runs/
   * - R5
     - The unit table summed to 28,800 cells, not 27,000, and the estimator
       band would have been 91% full while the tracking band sat at 29%.
     - medium
     - Counts corrected, outline derived from the measured content, estimator
       band height from its content, ``est_power4`` beside lane 0.
     - cell count per unit at first synthesis and density per band at first
       placement (runs/)
   * - R6
     - A run capturing when a pass ended waited through the whole gap with its
       root gate open, and the next pass mixed old and new Doppler.
     - medium
     - A run aborts after ``ABORT_GAP`` cycles without a valid group, drops its
       partial spectra and sets ``ABORTED``.
     - ``test=est_edges``: a run cut by a gap, then a clean run
   * - R7
     - A flat or all-zero spectrum still seeded the NCO (bin 0 seeded F = 0
       while the loop tracked).
     - medium
     - The seed is valid only when the peak exceeds ``PEAK_TH``/16 of the mean
       bin. Otherwise ``NO_PEAK`` is set and F is kept.
     - ``test=est_edges``: zero spectrum
   * - R8
     - I² + Q² of 16-bit words summed in 32 bits wrapped after four spectra of
       a full-scale tone, and the peak search then seeded a wrong bin.
     - medium
     - The magnitude is shifted right by log2 of the largest N (16) before it
       is added, and the sum saturates.
     - ``test=est_edges``: full-scale tone over 16 spectra
   * - R9
     - Root gates opened only on valid history or a running estimator, so a
       start written while idle never reached the estimator, and a manual F
       write between passes was lost.
     - medium
     - Each root gate's enable is a flop on the free branch that ORs every
       wake-up term (start, window access, F load, configuration update, valid
       history).
     - ``test=window``: start from idle, manual F write and readback between
       passes
   * - R10
     - Auto-seed on every completion kicked a locked loop by up to half a bin
       (29.3 kHz with four lanes), about 15° of peak phase error.
     - medium
     - A valid seed is loaded only while unlocked, or when it differs from F by
       more than one bin. Otherwise it is only reported.
     - ``test=seedlock``: repeated runs while locked, stream bit-exact with no
       reload
   * - R11
     - The magnitude pass visits bins in bit-reversed order. A tone in bin 1
       sits at location 256 and would seed −15 MHz, and a strict compare kept
       bin 64 over bin 2 on a tie.
     - medium
     - ``u_accum`` and the peak register are addressed by bin = bitrev9(L). On
       equal values the smaller bin is kept.
     - ``test=est_edges``: tone in bin 1 and two equal peaks
   * - R12
     - In 16APSK the loop settles at about ±28° from true lock when it starts
       more than 15° away (41% of starts at 16 dB reached true lock in a model
       sweep of 400 runs). The lock metric Scoh/Spow reads −52/256 to
       −80/256 there, so the lock flag stays low.
     - high
     - While the lock flag is low, the 16APSK detector gives e = 0 on the
       outer ring and sat_10(8·e) on the inner ring, which has only the 90°
       ambiguity. Once the flag is high, e is as before for every symbol. The
       flag is read in the cycle the symbol is in R4.
     - ``test=gaps`` and ``test=workload`` (16APSK acquisition-mode windows),
       and the model's own test from a noise-free start at 28°
   * - R13
     - ``rst_n`` cleared the crossing pairs' register ends asynchronously at
       any moment, while the AXI4-Lite handshake ran on and read them. A
       response could be lost and the bus hang. The same assertion moved the
       macros' address and control flops inside their hold window (1.38 ns),
       which could corrupt the twiddle table, written only at boot. Neither
       zero-delay simulation nor timing saw it, since an asynchronous
       assertion has no launch edge.
     - high
     - Every ``cr_reset_sync`` samples its port with two flops and no
       asynchronous clear, one for each port in each clock. The crossing pairs
       take the AND of both resets synchronized in their own clock. Every
       clear pin is then driven from a flop, and its effects are timed paths.
     - ``make reset-paths`` (no path from a reset port to a clear pin in
       functional mode), ``test=reset_edges`` and ``test=resets``
   * - R14
     - The block timed its crossings with the clock pins at one instant, and
       repaired hold to 50 ps of uncertainty (0.17 ns of hold slack at the
       fast corner on ``clk`` to ``axil_clk`` paths, run r04). A divider flop
       at the top delaying ``axil_clk`` by 0.2 ns breaks those paths, and no
       stated limit told the top what to meet.
     - high
     - The interface and the integration notes allow 0.3 ns between the clock
       pins in either direction, and the constraints add 0.3 ns to the setup
       and hold uncertainty of every path between the clocks.
     - sign-off timing of both modes with the added uncertainty (run r06)
   * - R15
     - A pass ended while locked left the lock flag high, since without
       symbols no window closed. The next pass at 500 kHz from the stored F
       was wrong within about 120 symbols, while ``m_axis_tuser`` could mark
       up to 16,384 symbols as locked.
     - high
     - After max(``ABORT_GAP``, 4) cycles in a row with no valid group in R4,
       ``cr_lock`` clears the flag, both sums and the count on the free
       branch.
     - ``test=passes``: two passes with different offsets, and gaps of one
       cycle short of the clear and of exactly the clear

   * - R16
     - The ECO gave a new flop the clock leaf of its nearest neighbour, which
       could be a register group behind a write-enable gate. With
       ``lock_lost`` on the ``CTRL`` leaf, a loss inverted the toggle, the
       sample took it, and ``lock_lost`` got no edge, so the loss was never
       reported.
     - high
     - The ECO takes leaves only from flops whose clock reaches the port
       through buffers and inverters with no gate on the way, and fails
       otherwise.
     - ``flow/eco.tcl`` (CLOCK LEAVES) and its change report, run r11;
       ``test=lock_lost`` leaves the register port idle between the loss and
       the read
   * - R17
     - Three flops placed by nearest neighbour alone could put both register
       flops in the one chain that holds every ``axil_clk`` flop, giving 413
       to 416 flops against the balance of one.
     - medium
     - Each new flop joins a chain that is shortest at that point. One
       ``axil_clk`` flop goes to the end of a ``clk`` chain behind a lockup
       latch. Chains of 413 and 414 flops, and the ECO fails on more spread.
     - chain report of run r11 and the scan shift simulation of the ECO's
       netlist
   * - R18
     - "A loss and a clear at one edge leave the bit set" and "a loss between
       the read and the clear is cleared" gave opposite outcomes for a loss at
       the ``clk`` edge just before the clear's ``axil_clk`` edge.
     - medium
     - Both rules are stated by the loss's set edge, the first ``axil_clk``
       edge after its ``clk`` edge (interface.rst, Loss of lock).
     - ``test=lock_lost``, a loss and a clear at one edge
   * - R19
     - "Software that must see every loss reads ``LOCK`` in the same word" did
       not hold: a loss and a relock between a read and its write-back clear
       leave both bits showing nothing.
     - medium
     - The sentence is removed. A loss whose set edge is before the clear edge
       is cleared with it, as with any write-one-to-clear bit. A count of
       losses was not taken up, since the change asks for a sticky bit.
     - interface.rst, Loss of lock
   * - R20
     - The bound on ``cells_removed`` (40) seemed below what the other bounds
       allowed, since every new cell displaces at least one fill cell.
     - medium
     - None needed: sign-off's frozen check leaves fill cells out of its
       figures. The ECO's change report lists the fill that it removed and
       added.
     - figures of the ECO's sign-off runs (run r11a: 42 added, 21 removed, 0
       moved, 141 rerouted)
   * - R21
     - The toggle leaves a register reset up to two ``clk`` edges before the
       register end, so a loss in between was kept although the change said
       losses during a register reset are dropped.
     - low
     - Stated by edge: losses up to the second ``clk`` edge with
       ``axil_rst_n`` high are dropped, later ones set the bit at the latest
       one ``axil_clk`` edge after the register domain leaves reset.
     - ``test=lock_lost``, register reset alone in mid-traffic
   * - R22
     - With ``ABORT_GAP`` at 0 the change described a pass end that never
       happens. The flag stays 1 through a gap, and the first failed window of
       the next pass sets the bit.
     - low
     - Stated in interface.rst (Loss of lock).
     - ``test=lock_lost``, ``ABORT_GAP`` at 0
   * - R23
     - The plan's idle estimate counted about 600 free-branch flops of 6,000,
       while the chains hold 3,308.
     - low
     - Counted on the 1.0 database: 399 of 3,308 flops are on free branches
       (277 of ``clk`` and 122 of ``axil_clk``). The plan now gives these
       counts. The estimate stays 8 to 10%, and the measured figure is 7.03%
       (run r09).
     - plan.rst, Clock gating and idle power; idle power of run r11
   * - R24
     - The clear was tied to the ``s_axil_bvalid`` edge, but no rule said what
       a read between a write's acceptance and its response returns.
     - low
     - A read returns the bit as it stood just before the edge at which its
       ``s_axil_rvalid`` rises, and a read whose ``rvalid`` rises at the clear
       edge returns it before the clear.
     - ``test=lock_lost``, read at the clear edge
   * - R25
     - interface.rst still gave ``ID`` version 1, ``STATUS`` as RO and the 1.0
       reset rules, and the change named no sign-off configuration for the
       ECO.
     - low
     - interface.rst has the 1.1 rows, the write-one-to-clear rule, new rows
       in Where requests meet and the reset rules. The ECO signs off with
       ``signoff/siaya_cr_eco.toml``.
     - ``test=regs`` (``ID``), run r11

   * - R26
     - Found by the bench of release 1.1, not by the review. interface.rst
       said that a new ``ABORT_GAP`` written during a gap applies to the count
       of idle edges so far. With ``ABORT_GAP`` at 0 the count stops at 4, so
       a change to 16 after 3,000 idle cycles still ended the pass in both
       releases, where the text read as no clear in that gap.
     - low
     - The plan has the count stop at G, so an idle block does not keep
       toggling it. interface.rst now says that the count stops at the old G.
       The RTL is unchanged.
     - ``test=lock_lost``, ``ABORT_GAP`` from 0 to 16 in a gap
   * - R27
     - Recovering slack down to a stage's margin brings endpoints near the
       margin that the 1.1 correlation never tested: the worst path of run
       r06 read 8.87% apart from extraction, about 0.68 ns on a 7 ns path.
       Sizing down can also undo slew and capacitance repairs.
     - high
     - ``repair_design`` follows each recovery and comes before hold repair.
       The stage-margin and RC correlation checks run on the 1.2 database.
       Recovery after global route left +0.84 ns after extraction in run
       r15c.
     - ``make stage-margins`` and ``make rc-correlation`` on the 1.2 layout,
       sign-off's electrical check
   * - R28
     - A leaf gate enabled only by a register's load term stays closed in core
       reset or at a synchronous clear, so a register that the old
       multiplexer cleared would keep a stale value (``PEAK_*`` after a reset
       between runs, the lock sums at a pass end, the configuration copy's
       load after reset).
     - medium
     - Every leaf gate's enable is the register's complete update condition,
       the old multiplexer select, with every clear, reload and reset term.
     - proof of each changed module against its 1.1 version from reset, and
       ``make lockstep`` over every bench run
   * - R29
     - Nothing showed 1.2 cycle-exact with 1.1: the testbench accepts outcomes
       that the interface leaves free, such as the edge at which the
       configuration copy takes a write, and one edge earlier would change
       every later symbol while the bench still passes.
     - medium
     - A lockstep run builds the 1.1 RTL beside the current one, drives both
       with every bench run and compares every output at every edge.
     - ``make lockstep``, with its self-test
   * - R30
     - The shift-mode hold stage pads nets that functional paths share, and
       no step after it checked functional timing. The corners were not
       stated.
     - medium
     - The stage runs at the slow and fast corners. The finish stage times
       functional setup and hold on extracted wires at both corners and stops
       on a miss.
     - finish stage, sign-off's slack check
   * - R31
     - Two findings carried from the 1.1 review were missing from the plan:
       the kit's extra DRC rules and the trial fill on the new GDS.
     - medium
     - Both are steps of release 1.2.
     - sign-off's variants ``siaya_cr-extra`` (``--only drc``) and
       ``siaya_cr-fill`` on the 1.2 GDS
   * - R32
     - The cell estimate left out the gates that the leaf gating adds and
       counted the seed bits and the unread product bits twice, so the goal
       of 38,500 cells is missed by more than the plan said.
     - medium
     - Recounted: about 39,250 cells, so the cell goal is at risk and is said
       to be. The next candidates are named.
     - the final layout's count against the goal
   * - R33
     - The drop-in check held the LEF only. A fresh tree can move the clock at
       the port registers, so a port's hold or minimum clock-to-output arc in
       the Liberty can change where the chip closed against 1.1.
     - medium
     - The integration notes compare every port group's arcs of the 1.2
       Liberty with 1.1's.
     - integration notes, release 1.2
   * - R34
     - The tie-cell item gave 10,600 µm², 10 µm² a tie cell, where the kit's
       tie cells are 7.26 µm².
     - low
     - The figure is the whole layout's difference between runs r15a and
       r15b. The plan now says that 936 tie cells make 6,800 µm² of it.
     - run r15 record
   * - R35
     - Sign-off's ``power_mw`` is not the idle-power step's workload figure,
       and the plan gave no basis for its goal.
     - low
     - The plan states what ``power_mw`` measures.
     - sign-off's goal on ``power_mw``
   * - R36
     - The register removals were written for four lanes only: the seed step
       has 19 trailing zeros for four lanes, one for five and none for
       three.
     - low
     - The RTL derives them from ``LANES``.
     - synthesis and the bench at ``LANES`` = 4, the proof of each changed
       module
   * - R37
     - The plan did not say where the 1.2 RTL lives, how 1.1 stays buildable,
       which configuration carries the new goals, or that the tracking
       table must change with the rotator.
     - low
     - The plan's checks of 1.2 say so. The tracking table changes with the
       RTL.
     - plan, Tracking path and Release 1.2
   * - R38
     - The trial layout behind the change's figures (no detour, worst path
       +4.46%) put the clock root cells one row lower than the committed
       clock tree stage does, so no layout of the committed flow had been
       measured.
     - high
     - The committed flow was laid out from synthesis and measured: one
       detour, not on the worst paths, and a worst path of −6.18% (run
       r21c), and −5.84% with the review's fixes (run r21).
     - runs r21c and r21, ``make rc-correlation gap-crossings``
   * - R39
     - With ``u_cap1`` moved west, the rows above the lower ``u_bank1``
       reached 10 µm into the column of the gap between them, where a trial
       layout had 34 cells at 88% density. The mouth blockage started above
       the higher macro and missed them.
     - medium
     - Each mouth blockage starts at the lower of its two tops. No density
       check of the gap columns was added.
     - run r21 (floorplan stage and ``make floorplan-check``)
   * - R40
     - The crossing nets sit nearer the gap east of ``u_cap1`` (median 24 µm
       from it) than the one west of it (72 µm), and the east gap fills to 13
       of 15 tracks at global route, so the split of the width was in doubt.
     - medium
     - Gaps of 26.88 and 33.6 µm were laid out too: the east gap then drew
       113 nets and still filled to 13 of 15, with one detour, as with equal
       gaps. Equal gaps are kept, and the residual detour is written down.
       The check warns of no fill level.
     - run r21 record, runs r21b and r21e
   * - R41
     - The check placed a global segment in a gap by its gcell's centre, so
       a gcell that overlaps a gap's edge was counted in no gap (9 nets in
       one trial).
     - medium
     - A global segment counts in each gap that its gcell overlaps.
     - ``make gap-crossings`` (run r21)
   * - R42
     - The strip between the die edge and ``u_cap0`` is a routing path that
       the check did not see, since it cut the rows at the core.
     - medium
     - The check cuts from die edge to die edge.
     - ``make gap-crossings`` (run r21)
   * - R43
     - In a gcell that a macro partly covers, the reported use includes the
       tracks that the macro blocks.
     - low
     - The report says so.
     - ``make gap-crossings``
   * - R44
     - ``u_bank1``, ``u_bank0`` and ``u_twiddle`` stay in place only while
       the gaps add up to 60.48 µm. Moving them would move the supply pieces
       over the column, which only ``make lef-pins`` at the end would see.
     - medium
     - The floorplan stage stops when one of the three leaves its 1.1
       place.
     - floorplan stage, ``make lef-pins`` (run r21)
   * - R45
     - The VSS strap on TopMetal1 at x = 433.28 µm now runs over the gap,
       so ``u_cap0`` has 40 Metal5 to TopMetal1 vias on VSS instead of 50.
     - low
     - None needed: the straps do not move.
     - sign-off IR drop and ``make lef-pins`` (run r21)
   * - R46
     - The halo of ``u_cap0`` reaches outside the core, and ``scan_in[4]``
       now faces the macro. No rows lie there, and the routes of
       ``scan_in[3]`` and ``scan_in[4]`` keep their lengths.
     - low
     - None needed.
     - ``make lef-pins``, ``make scan-shift`` (run r21)
   * - R47
     - The mouth blockages widen to 70.24 µm and hold no cell, so their 40%
       acts as a full blockage (about 806 µm² of rows). The channel side of
       the gaps has none.
     - low
     - Not changed.
     - run r21 record
   * - R48
     - The root cells are fixed on the top row without a check that they fit
       the row or clear fixed objects, and the largest move by the port
       buffers' legalization names no cell.
     - low
     - Not changed. The distance of each root cell from the clock pin is
       printed and held to 40 µm (34.7 µm at most in run r21).
     - clock tree stage
   * - R49
     - A detour is a whole net's global length over its detailed length,
       whether or not it crosses the row, ports' nets are not on the worst
       path list, and the self-test covers only the failing case.
     - low
     - A path's port now counts by the net of its DEF pin. The detour and
       the self-test are not changed.
     - ``make gap-crossings-selftest``
   * - R50
     - The settings' comments and the plan still described 20 µm gaps and
       the 15.4% miss.
     - medium
     - The comments and the plan describe the gaps of 1.3.
     - plan, North row gaps
   * - R51
     - ``u_cap0`` now lies 10.08 µm from the block edge (30.24 µm before).
     - low
     - None needed: the macros are at least 20 µm apart.
     - sign-off DRC, the kit's extra rules and the trial fill (run r21)
   * - R52
     - The reach took the rising edge of ``nand2_1`` and ``inv_1`` (4.4 kΩ).
       The slower arcs of the slow Liberty are 6.78 kΩ (``nand2_1`` fall) to
       10.59 kΩ (``o21ai_1`` rise), so a 300 µm wire costs 315 to 490 ps,
       not 0.2 ns.
     - high
     - The plan derives the reach from the slowest arc of the weakest spare
       type: 0.5 ns a wire, 6% of the period, which ``o21ai_1`` meets at
       300 µm (0.49 ns). The ECO stage now stops on any setup or hold miss
       after extraction (R57).
     - plan, Spare cells; ``make spare-reach``; trial ECO timing (run r25)
   * - R53
     - The spare ``clk`` flops took the tie-high net of the flops without a
       reset (1,886 loads) as their reset.
     - high
     - Nets driven by a tie cell are not counted; the spares take the
       synchronized reset of 623 flops.
     - floorplan log, run r24
   * - R54
     - The spare flops on the free ``clk`` branch doubled the sinks and wire of
       that branch and raised idle power by about 88% (estimate), against the
       bar of 15%.
     - high
     - Spare ``clk`` flops hang on the root gates' branches (the tracking
       gate's in the band, the estimator gate's elsewhere), which close in
       idle and open in shift. A register of the free branch moves to a free
       leaf with room in the ECO.
     - ``make idle-power`` (run r24)
   * - R55
     - ``make eco-metal`` gave the mapper no buffer type, which it needs, so
       the stage failed on every patch; the self-test used its own list.
     - high
     - ``sg13g2_buf_2`` joins the stage's types, and the self-test takes them
       from the make file.
     - ``make eco-spare-map-selftest``; trial ECO (run r25)
   * - R56
     - The mapped 1.1 cone needs 27 NAND2, 7 INV and 7 delay cells; within
       300 µm of the register block lay 24, 5 and 5.
     - high
     - An inverter may take a NAND2 or NOR2 with joined inputs, and a delay
       cell a spare buffer. The centre left out in the register block is
       placed again (R62), which brings 28 NAND2 within reach of the block's
       centre. The plan states what a change of that size takes.
     - spare count within reach of the register block (run r24)
   * - R57
     - The stage reported timing after the route but never stopped on a
       miss, and padded hold on placement estimates only.
     - medium
     - Setup and hold at both corners on extracted wires must be met before
       the stage writes anything.
     - trial ECO (run r25)
   * - R58
     - A clock gate in the cone stopped the stage with a misleading message,
       and the tied spare clock gate has no clock or scan enable.
     - medium
     - The stage refuses a clock gate in the cone by name. The spare clock
       gate is left for a hand ECO; the plan says so.
     - plan, Metal-only ECO
   * - R59
     - A constant in the cone was refused, since ties were not in the pool.
     - medium
     - A constant takes the net of the nearest spare tie with room.
     - ``make eco-spare-map-selftest`` (constant case); stage code
   * - R60
     - A spare flop counted as free by the name of its ``D`` net, and the
       scan stitch names its ``Q`` net after it, so a second ECO could take
       a flop in use.
     - medium
     - A flop is free while its ``D`` net is driven by a spare tie cell.
     - stage code; second ECO not run
   * - R61
     - The 1.3 bars of area, cells, wire and leakage fail by construction.
     - medium
     - The release record gives every figure with and without the spares.
     - run r24 record
   * - R62
     - The centre (892, 717) in the register block was left out although
       rows lie 30 µm east.
     - medium
     - A moved centre is searched in rings of 10 µm, clear of keepouts by the
       cluster's width.
     - floorplan log, run r24
   * - R63
     - The band gets 1.4 times the cluster density, not twice.
     - low
     - Plan text corrected.
     - plan
   * - R64
     - The refusal counted every spare within reach, not the free ones.
     - low
     - The message gives both.
     - refused patch (run r25)
   * - R65
     - Only the direct drivers of replaced nets are opened, so their fan-in
       keeps toggling; diodes on opened nets are left with an open pin.
     - low
     - Listed in the plan. No spare antenna diodes: an antenna violation
       stops the stage.
     - plan, Metal-only ECO
   * - R66
     - The functional ECO of 1.1 counted open spare outputs as dead gates.
     - low
     - The shared ECO procedures skip spares. ``make eco`` was not run on a
       1.4 layout.
     - not run
   * - R67
     - The synthesized tie-high net of the flops without a reset (1,898
       loads) is buffered by 373 cells in 1.3 (2,533 µm²).
     - low
     - None in this release: the area and cell goals are not worked again.
     - ``tb/pending``
   * - R68
     - Nothing of the change had been signed off.
     - medium
     - Trial sign-off of the layouts before the release, then the release.
     - runs r24b, r24, r25
   * - R69
     - The 1.5 cone, copied whole, maps to 70 gates, 54 in the register block,
       where 24 NAND2, 10 NOR2 and 5 INV lie within reach in x plus y (the
       plan had counted straight-line distance). A model of the stage's spare
       choice, which repeats all 45 choices of r25, refuses it for 4 NAND2,
       and mapper weights do not help.
     - high
     - The cone finder rebuilds a changed endpoint as its old net OR a term
       of routed nets where that holds (``--rectify``): 34 mapped gates, 18 in
       the register block. The plan's counts are corrected.
     - ``make release-1-5`` (run r28); equivalence by sign-off and ``make
       release-1-5-equivalence``
   * - R70
     - The copied read cones open the hold cells of ``rdata[8]`` and
       ``rdata[10]`` and rebuild their D through six or seven drive-1 levels
       from ``clk`` sources, against +2.99 ns setup and +0.15 ns hold at 1.4.
     - medium
     - The rebuilt form keeps the old D nets and their hold cells, and adds
       ``axil_clk`` terms only. The stage's hold margin on the new paths
       stays as at 1.4.
     - stage reports of run r28; sign-off timing of run r28
   * - R71
     - The pending rows are named ``siaya_cr``, which the 1.5 configuration's
       name does not match, so a whole 1.5 run fails on the area and cell
       goals instead of staying open.
     - high
     - Rows ``siaya_cr-1-5:goals:*`` in ``tb/pending``. The plan says that the
       release bars fail on them.
     - whole 1.5 sign-off (run r28)
   * - R72
     - ``runs/signoff.csv`` holds no rows for ``siaya_cr-1-5``, so the record
       check cannot run.
     - medium
     - The first whole 1.5 run records its figures.
     - run r28 (``--record``), then the clean run
   * - R73
     - The ``f_escaped`` run missed three wrong designs: a correction in the
       cycle of an F load counted as an escape, a clear that wins over an
       escape at the same edge, and ``STATUS[10]`` read without the core reset
       mask.
     - medium
     - The run gains a load of an outside value while groups flow, an escape
       on a clear edge, and a read at the first ``axil_clk`` edge of a core
       reset.
     - ``+test=f_escaped`` on the three wrong designs (run r28)
   * - R74
     - The bench that signs off 1.5 is the patched copy, which no lock holds.
     - medium
     - The plan and the hand-off name that bench. The lock covers 1.4's.
     - plan, Release 1.5; integration.rst
   * - R75
     - interface.rst dropped escapes up to the second ``clk`` edge with
       ``axil_rst_n`` high, while an update at that edge flips the toggle one
       edge later and is reported.
     - low
     - An escape is judged at the edge after its update (its edge), and the
       reset rules speak of that edge.
     - interface.rst; ``+test=f_escaped``
   * - R76
     - The register map still gave ``STATUS`` as ``RO, [9] W1C``.
     - low
     - ``RO, [9] and [10] W1C``.
     - interface.rst
   * - R77
     - The toggle flop's spare moves its clock pin from the tracking gate's
       branch to a free ``clk`` leaf (about 5 µW by the library).
     - low
     - Kept, since the toggle must see escapes whatever the gate does. The
       hand-off lists the moved clock pin.
     - ``make release-1-5-idle-power`` (run r28); integration.rst
   * - R78
     - The mended assertion would also be silent on an unknown reset later in
       a run.
     - low
     - Listed. The kept form (``disable iff (!rst_n)``, failing only on
       flags known to be high) is silent on unknown flags at any time, not
       only before the first reset. No check of the synchronized resets
       themselves was added.
     - four-state bench runs (``make release-1-5-bench-sim``)
   * - R79
     - Nothing measured which masks the ECO changes.
     - medium
     - ``make release-1-5-masks``: per-layer XOR against 1.4, failing on any
       layer outside Metal1 to Metal5 and Via1 to Via4; its self-test allows
       one layer fewer. The hand-off lists the masks.
     - run r28; integration.rst
   * - R80
     - The release proofs named a lockstep against 1.4 that nothing ran.
     - low
     - ``make release-1-5-lockstep``: 1.5 beside 1.4 in every bench run, with
       read data bits 8 and 10 left out of the compare.
     - run r28
   * - R81
     - A run whose input stops just after its last sample is aborted. With
       ``SPECTRA_M1`` 0 and ``ABORT_GAP`` 1, exactly 512 groups and then none
       read ``STATUS`` 0x020: the abort was allowed while a count of captured
       spectra, six edges behind R0, had not reached the run's last, and the
       gap count runs from R0. ``ABORT_GAP`` 1 to 5 failed, and 1 and 2 even
       with three groups after the last sample.
     - medium
     - ``est_ctrl`` counts the run's groups in R0 on the capture's schedule,
       and the abort needs the last sample's group still to come.
     - ``test=abort_end``
   * - R82
     - A register reset alone at the ``clk`` edge at which ``est_ctrl`` enters
       its write state wrote 0 into twiddle entry 0: the reset cleared the
       request, address and data, and the state wrote at the next edge. Every
       bin from 256 to 511 then read 0, and a carrier at bin −37 gave
       ``PEAK_BIN`` 219 in place of 475 until software rewrote the table.
     - high
     - The twiddle write and the spectrum read need the request.
     - ``test=twiddle_reset``
   * - R83
     - A continuous run that met exactly ``ABORT_GAP`` idle cycles after its
       first group completed (``EST_DONE``, ``SPECTRA`` 1) in place of
       aborting. The estimator's root gate wakes one edge after its terms,
       ``est_busy`` rises only at the run's first edge, and the input port
       was idle, so the run's second edge, the gap's first, was not clocked.
     - medium
     - The lane 0 group in R0 also wakes the gate in continuous mode.
     - ``test=continuous_gap``
   * - R84
     - A core reset alone just after a ``TW_DATA`` write or ``SP_DATA`` read
       was sent to the core answered OKAY and advanced ``TW_ADDR`` or
       ``SP_ADDR`` without the access being served, when an odd number of
       window accesses had completed since the last reset. The reset clears
       the core's answer toggle before the register end's copy, and the
       difference read as an answer.
     - high
     - The register end takes an answer only with the core out of reset, so
       the access ends with SLVERR.
     - ``test=window_core_reset``

Two further cases of the second review did not hold. In the first, the
estimator's root gate was thought to stop a run's clock once valid ended, so
that a run would never abort. The gate's enable holds the run's busy flag,
which stays set until the abort has been clocked in, and ``test=pass_abort``
(eight spectra, ``ABORT_GAP`` of 1,000, the pass ending 300 samples into the
fifth spectrum) shows the abort and a clean run after it. In the second, a
reset of one domain was thought to leave the core's configuration copy apart
from the registers. The register end announces the configuration once it
leaves reset and the core end loads it at its first edge out of reset, and
``test=reset_config`` (16APSK, non-default gains and thresholds, ``rst_n``
alone, then the same input with no configuration write) shows the copy
reloaded.

The review of the change also worked through cases that showed no fault: each
reset alone with the toggle and its sample at 1, a loss at or just before the
edge at which the core reset takes effect, the release of either reset, an
access in the first cycle after each reset, a clear in core reset, losses on
and between ``axil_clk`` edges, byte strobes, two losses within one
``axil_clk`` cycle (impossible), a window end meeting a pass end (impossible),
scan and the reset bypass, the idle window, and the ``STATUS`` write response.

The review of the 1.2 recovery plan also worked through cases that showed no
fault: the rotator's rounding and saturation with the sums registered, the
estimator's sums and differences registered at full width before the shift,
the accumulator's saturation (never reached with the magnitude scaled for 16
spectra), the lock sums' bounds with a window of 2^15 symbols and a saturated
rotator output of −512, the seed formed from the peak bin, shared tie nets
against fanout, capacitance and antenna limits, leaf gates under the root
gates, in shift and in capture, the idle share against the lower workload
figure, the outline's utilization (about 51.7% against 54.9%), the shorter
scan chains, and the SRAM, loop and IR budgets, which do not change.

The review of release 1.6 also worked through cases that showed no fault:
the first group taken at a run's first edge, runs of several spectra, a
completion or abort in mid-count, back-to-back continuous runs, a core reset
in a run, the completion and seed load against the results, the lock
detector's pass end against its window, the F load and seed load across the
resets, the capture buffers, FFT banks and accumulator write port (driven by
estimator state alone), the configuration reload, ``START`` and ``F_MANUAL``
near a core reset, and the sticky bits' clears. It also swept a register
reset over the clock edges of a twiddle write on the mended sources, and
only the written entry changed.
