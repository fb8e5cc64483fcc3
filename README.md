# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. Release 1.3 holds 39,924 placed standard cells and six SRAM
macros on a 1.78 × 1.20 mm die.

![Routed block](runs/r21_routed.png)

The routed block of release 1.3 (run r21), drawn from its GDS: the estimator's
six SRAMs (white outlines) in a middle row, a south row and on the east edge,
the TopMetal1 supply straps north to south, and the wiring on Metal2 to Metal5.
The middle row's two gaps either side of its second macro carry the nets
between the tracking band above and the bank channel below.

## Status: release 1.3, not signed off

Release 1.3 is the layout of the 1.2 netlist with a new floorplan of the north
macro row (doc/plan.rst, North row gaps and Release 1.3). It drops into the
chip in place of 1.1 and 1.2: the same outline, pins, TopMetal1 straps,
register map and port behaviour. Its figures are from the layout of commit
f5fd1ed (run r21); later commits change no RTL or layout script. Sign-off
gives `SIGNOFF OPEN siaya_cr: 28 passed; open: goals`: every check of the
sign-off command passes but two of the release's own goals, area and cell
count, which stand in `tb/pending` with their figures and causes after three
attempts each, so release 1.3 is not signed off. Every one of the project's
own checks passes: the RC correlation, which release 1.2 missed on one path,
and the release proofs of `cr_lock` and `est_accum` against 1.1, which now
finish by induction (tb/README.rst, Release equivalence). `make signoff`
from a clean checkout rebuilt the same DEF byte for byte and gave the same
verdict and figures, and with the release bars sign-off fails on the two
goals alone (run r22). From a clean checkout of commit da4b2f4 all 26 own
steps pass (run r23). Release 1.2 stays buildable from commit 8e0fa16, and
releases 1.0 and 1.1 from commit 6afaa43 (`RELEASE=1 make signoff` there).

| target | limit | 1.1 | 1.2 | 1.3 | run |
| --- | --- | --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 | 480.02 | 480.02 Msym/s | r21, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 | 2,960 | 2,960 cycles | r21 |
| setup, slow corner, extracted, 5% OCV, 250 ps (sign-off) | ≥ 0 | +0.869 ns | +0.981 ns | +0.987 ns | r21 |
| setup, the project's own extracted timing (kit Liberty) | ≥ 0 | - | +0.658 ns | +0.820 ns | r21, `make stage-margins` |
| hold, slow and fast, both modes | ≥ 0 | +0.052 ns | +0.101 ns | +0.099 ns (fast, shift) | r21 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | met | met | r21 (sdc, slack) |
| outline | die ≤ 2,137,900 µm² | 2,137,888 | 2,137,888 | 2,137,888 µm², unchanged | r21 |
| pins and straps of 1.1 | unchanged | - | 328 of 328 | 328 of 328 shapes as listed | r21, `make lef-pins` |
| skew / insertion delay | ≤ 0.6 / ≤ 2.7 ns | 0.278 / 1.659 ns | 0.235 / 1.667 ns | 0.378 / 1.834 ns | r21 |
| idle standard-cell power | ≤ 15% of the workload | 7.08% | 3.20% | 3.13% | r21 |
| static IR drop | ≤ 3% per rail | 0.097% | 0.062% | 0.047% | r21 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | +0.32%, −8.89% | +0.10%, 1 path at +15.4% | +0.03%, worst −5.84% | r21 |
| nets of the worst paths routed globally 200 µm longer than in detail | none | - | 1 | none (1 net elsewhere) | r21, `make gap-crossings` |
| stage margins | none fails after extraction | none of 8,066 | none of 7,208 | none of 7,208 | r21 |
| DRC, LVS, antennas | clean | clean | clean | clean | r21 |
| standard-cell area (own goal) | ≤ 528,200 µm² | 586,918 | 531,449 | 534,250 µm² | r21, open |
| placed standard cells (own goal) | ≤ 38,500 | 42,787 | 39,826 | 39,924 | r21, open |
| workload standard-cell power (own goal) | ≤ 38.28 mW | 42.54 | 36.41 | 36.61 mW | r21 |
| sign-off `power_mw` (own goal) | ≤ 35.80 mW | 35.80 | 30.93 | 31.07 mW | r21 |
| wire length | | 1,906,037 µm | 1,809,205 µm | 1,773,859 µm | r21 |
| registers | | 3,311 | 2,878 | 2,878 | r21 |

The two setup rows differ by the standard-cell Liberty that each reads:
sign-off times against the router platform's copy (revision 0.1.3), and the
flow and the project's own sessions against the kit's (revision 0.1.4), whose
larger pin capacitances make data paths about 5% slower. Both apply the SDC's
5% derates to clock and data paths; release 1.2's note that sign-off left the
data derate out was a misreading (runs/r21_crossings.rst). The flow therefore
closes against the slower library.

Closed at 1.3:

- the RC correlation: the north row's gaps, measured per gap at global and
  detailed route (`make gap-crossings`), are now where the crossing nets sit
  and 30.24 µm wide, and global routing sends none or one net a layout round
  the row instead of 9 to 17. No net of the 500 worst paths detours, and the
  worst path reads −5.84% (runs/r21_crossings.rst);
- the clock root cells placed on legal sites and fixed before legalization,
  which had once stopped the tree stage;
- the review of the floorplan change (doc/design_review.rst, R38 to R51);
- the release proofs of `cr_lock` and `est_accum` against 1.1, by
  k-induction with the registers of the two versions related in writing:
  all 20 cases of `make equiv-release` are proved in 4 minutes;
- the kit's extra DRC rules and a trial fill with the density rules on the
  1.3 GDS (run r21).

Open at 1.3:

- the area goal: 534,250 µm² against 528,200 (1.1% over), and the cell goal:
  39,924 against 38,500 (3.7% over). The floorplan change moved them by
  +2,801 µm² and +98 cells against 1.2, within the spread between layouts of
  one netlist. The three attempts of 1.2 (the flow's settings, the RTL items,
  and the hold and estimator items) brought the block 52,668 µm² and 2,863
  cells under 1.1 in this layout; what remains is the buffers that the fanout limit of 8 asks for, about
  1,000 hold and delay cells, and the 4,185 µm² that the drop-in pins and
  macros cost (runs/r16_recovery.rst).
- one net a layout still goes round at global route, because the gap east of
  `u_cap1` fills to 13 of its 15 tracks a gcell there; none of five layouts
  had it on a worst path, but nothing holds it off them.
- five mutants that no test can catch, the same as at 1.1 (tb/README.rst,
  Known survivors).
- sign-off's RTL equivalence rests on random cycles for 504 of its 10,152
  compare points.
- the project's own timing sessions read the SDC before the parasitics, so
  the port latencies are taken from a register timed without its wires; the
  own output hold then reads up to 0.03 ns lower than sign-off's (run r21).
- not tried at a chip top, as at 1.0 to 1.2: the TopMetal2 power
  connection, detailed routing to the pins, and LVS, DRC and antenna checks.

## Hand-over

What the block owner hands to chip integration, all from the final routed
database of release 1.3 (`build/pnr/final.odb`):

| item | where |
| --- | --- |
| routed block | `make handoff` writes GDS, LEF, Liberty (slow, typical, fast), both netlists, SPEF (three extraction corners) and SDC (func, shift) into `build/handoff/`; doc/integration.rst says how each is made and checked, and what 1.2 and 1.3 change |
| technology set-up script | `flow/tech_setup.tcl` (`make tech`), run at build time from the installed kit |
| both cell lists | `build/tech/logic_cells.txt` and `build/tech/clock_cells.txt`, also copied into the hand-off folder; `make check-cells` holds every netlist to them |
| RC correlation record | `make rc-correlation` and `make gap-crossings`, figures in runs/r21_crossings.rst (release 1.3) and runs/r19_correlation.rst (the fit); the fitted layer values and their basis in `flow/tech_setup.tcl` and doc/plan.rst |
| margin correlation record | `make stage-margins`, figures in runs/r21_crossings.rst; the margins' basis in doc/plan.rst |
| ECO scripts | `flow/eco.mk`, `scripts/eco_cones.py`, `flow/eco.tcl`, `scripts/eco_frozen.py`, for a patch given as `ECO_PATCH` |
| integration notes | doc/integration.rst: outline, pins, layers, keep-outs, supplies and IR-drop shares, clocks, resets, port budgets, scan, fill, releases 1.1 to 1.3 |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets, the recovery of 1.2, the north row's gaps of 1.3), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst`, `change_1_1.rst` |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench (locked, nineteen runs), gate bench (four runs), lockstep wrapper, netlist benches; `tb/pending` lists what stays open |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, the 1.1 pin and arc lists, the release proofs' table, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, layout stages, the ECO stage and hand-off views |
| `scripts/` | own checks and records: cell lists, floorplan and scan targets, reset paths, lockstep, release proofs, pin and arc lists, hand-off checks, breakdown, worst paths, pictures, CI steps |
| `signoff/` | the sign-off configuration with the goals of 1.2 and 1.3, the extra-rules and trial-fill variants, and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci             # the test command: model tests, proofs of the changed modules against 1.1,
                    # function sign-off checks with mutants and coverage, synthesis, placement,
                    # floorplan and reset path checks, equivalence and early sign-off
make signoff        # every result from the checkout to GDS and hand-off views, the sign-off
                    # command, and the own checks on the final database; RELEASE=1 adds the
                    # release bars
make lockstep       # the current RTL beside release 1.1 in every bench run, compared at every edge
make equiv-release  # each RTL file changed since 1.1 proved against its 1.1 version
make eco ECO_PATCH=eco/NAME.patch   # a functional ECO on the routed database
make trial-fill     # fill a copy of the final GDS and run the kit's density rules on it
make test           # model tests, the testbench runs and the gate bench
make vectors        # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
make handoff-check  # read every hand-off view as the chip would
make worst-paths    # ten worst setup and hold paths of the last sign-off run
make rc-correlation gap-crossings   # global-route estimate against extraction, nets across the macro rows
```
