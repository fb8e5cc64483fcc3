# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. Release 1.6 holds 40,942 placed standard cells, 795 of them
spare cells for metal-only changes, and six SRAM macros on a 1.78 × 1.20 mm
die.

![Routed block](runs/r30_routed.png)

The routed block of release 1.6 (run r30), drawn from its GDS: the estimator's
six SRAMs (white outlines) in a middle row, a south row and on the east edge,
the TopMetal1 supply straps north to south, and the wiring on Metal2 to Metal5.
The middle row's two gaps either side of its second macro carry the nets
between the tracking band above and the bank channel below.

## Status: release 1.6, not signed off

Release 1.6 is the function of release 1.5 with four mends and `ID` version 4
(doc/plan.rst, Release 1.6; runs/r30_release_1_6.rst):

- a run whose input stops just after its last sample is no longer aborted by a
  short `ABORT_GAP`, because the end of sampling is judged in R0, where the
  gap is counted;
- a register reset alone during a `TW_DATA` write no longer writes 0 into
  twiddle entry 0, because the window strobes need the request;
- a continuous run meets its abort rule from its second edge on, because the
  lane 0 group in R0 wakes the estimator's gate;
- a core reset during a window access answers SLVERR, where it could answer
  OKAY for an access never served.

It is laid out anew by the whole flow from the main sources with
`eco/release_1_5.patch` and `eco/release_1_6.patch` (`make release-1-6`,
4.5 minutes here), keeping the outline, pins and straps of 1.1. The sources on
main stay those of 1.4, whose testbench is locked, and the bench that signs off
1.6 is the patched copy with four new runs, each seen to fail without its mend.
Its figures are from commit fe063e7 (run r30). Sign-off gives `SIGNOFF OPEN
siaya_cr-1-6: 28 passed; open: goals`: every check passes but the area
and cell goals, which stand in `tb/pending` as at 1.4 and 1.5, so release 1.6
is not signed off. The own checks of `make signoff` all pass on the 1.6
database; idle power is 3.05% of a 37.34 mW workload. `make signoff` from
a clean checkout of commit 3795868 rebuilt the same DEF, gave the same
sign-off result and passed all 29 of its steps in 104 minutes (run r31,
runs/r31_clean.rst, which also gives the breakdown of area and power by
class and unit). CI passed its 13 steps
in 58.5 minutes (commit fe063e7, beside a whole sign-off run) and in 59.0
minutes (commit 85a5440, beside one simulator build), and in 46.3 minutes
alone (commit 3795868, run r31), over its 20-minute aim: its function step
takes 41 to 53 minutes, most of them in the simulator's builds of the larger
bench.

Release 1.5's metal-only stage on the 1.4 database (`make release-1-5` and its
`release-1-5-*` checks, `flow/eco.mk`, `signoff/siaya_cr_1_5.toml`) and the 1.4
layout (`make signoff` of the main sources) are no longer needed for 1.6. They
stay in the tree, outside `make signoff` and CI, and run at commit a351bc9:
`make signoff` there builds 1.4, makes 1.5 from it and signs both off, as run
r29 did at 0d456f8, whose sources and scripts a351bc9 keeps, and `make
release-1-5` at a351bc9 built 1.4 and 1.5, with the 1.5 views, in 7.9 minutes on
this machine (run r30).
Release 1.3 is rebuilt from commit f14188b, release 1.2 from commit 8e0fa16,
and releases 1.0 and 1.1 from commit 6afaa43 (`RELEASE=1 make signoff` there).

| target | limit | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 | 480.02 | 480.02 | 480.02 | 480.02 | 480.02 Msym/s | r30, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 | 2,960 | 2,960 | 2,960 | 2,960 | 2,960 cycles | r30 |
| setup, slow corner, extracted, 5% OCV, 250 ps (sign-off) | ≥ 0 | +0.869 ns | +0.981 ns | +0.987 ns | +0.997 ns | +0.996 ns | +0.843 ns | r30 |
| setup, the project's own extracted timing (kit Liberty) | ≥ 0 | - | +0.658 ns | +0.820 ns | +0.749 ns | +0.705 ns | +0.670 ns | r30, `make release-1-6-stage-margins` |
| hold, slow and fast, both modes | ≥ 0 | +0.052 ns | +0.101 ns | +0.099 ns | +0.103 ns | +0.087 ns | +0.097 ns (fast; the accumulator write address) | r30 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | met | met | met | met | met | r30 (sdc, slack) |
| outline | die ≤ 2,137,900 µm² | 2,137,888 | 2,137,888 | 2,137,888 | 2,137,888 | 2,137,888 | 2,137,888 µm² | r30 |
| pins and straps of 1.1 | unchanged | - | 328 of 328 | 328 of 328 | 328 of 328 | 328 of 328 | 328 of 328 shapes | r30, `make release-1-6-lef-pins` |
| skew / insertion delay | ≤ 0.6 / ≤ 2.7 ns | 0.278 / 1.659 ns | 0.235 / 1.667 ns | 0.378 / 1.834 ns | 0.245 / 1.616 ns | 0.243 / 1.617 ns | 0.255 / 1.679 ns | r30, `make release-1-6-clock-report` |
| idle standard-cell power | ≤ 15% of the workload | 7.08% | 3.20% | 3.13% | 3.19% | 3.21% | 3.05% | r30 |
| static IR drop | ≤ 3% per rail | 0.097% | 0.062% | 0.047% | 0.065% | 0.065% | 0.063% | r30 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | +0.32%, −8.89% | +0.10%, 1 path at +15.4% | +0.03%, worst −5.84% | −0.24%, worst −4.43% | −0.25%, worst −4.43% | −0.05%, worst −5.40% | r30 |
| nets of the worst paths routed globally 200 µm longer than in detail | none | - | 1 | none (1 net elsewhere) | none (2 nets elsewhere) | none (2 nets elsewhere) | none, and none elsewhere | r30 |
| stage margins | none fails after extraction | none of 8,066 | none of 7,208 | none of 7,208 | none of 7,380 | none of 7,380 | none of 7,431 | r30 |
| spare cells within reach (300 µm) of every logic cell | every kind | - | - | - | 14 kinds, worst 277.3 µm | 753 of 795 free | 14 kinds, worst 277.3 µm, 795 free | r30, `make release-1-6-spare-reach` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | r30 |
| mutants, main bench alone (release bar) | 26 of 30, 14 of 20 | 90%, 70% | 90%, 75% | 90%, 75% | 90%, 75% | 90%, 80% | 90%, 80% | r30 |
| standard-cell area (own goal) | ≤ 528,200 µm² | 586,918 | 531,449 | 534,250 | 547,684 µm² | 547,684 µm² | 549,466 µm² | r30, open |
| placed standard cells (own goal) | ≤ 38,500 | 42,787 | 39,826 | 39,924 | 40,626 | 40,626 | 40,942 | r30, open |
| workload standard-cell power (own goal) | ≤ 38.28 mW | 42.54 | 36.41 | 36.61 | 38.15 mW | 38.155 mW | 37.34 mW | r30 |
| sign-off `power_mw` (own goal) | ≤ 35.80 mW | 35.80 | 30.93 | 31.07 | 32.22 mW | 32.23 mW | 31.60 mW | r30 |
| leakage (sign-off, typical) | | - | - | 8.01 µW | 8.21 µW | 8.21 µW | 8.18 µW | r30 |
| wire length | | 1,906,037 µm | 1,809,205 µm | 1,773,859 µm | 1,800,977 µm | 1,811,824 µm | 1,817,893 µm | r30 |
| registers in use | | 3,311 | 2,878 | 2,878 | 2,878 | 2,883 | 2,895 | r30 |

The 1.5 figures are from run r28, the 1.4 figures from runs r24 and r26, and the
earlier ones from the runs that runs/README.rst lists. Sign-off times against
the router platform's copy of the standard-cell Liberty (revision 0.1.3), and
the flow and the project's own sessions against the kit's (revision 0.1.4),
whose larger pin capacitances make data paths about 5% slower
(runs/r21_crossings.rst).

Closed at 1.6:

- the four faults of 1.5 above, each with a bench run that fails without its
  mend and passes with it (`abort_end`, `twiddle_reset`, `continuous_gap`,
  `window_core_reset`), and the review of every unit for the same two causes
  that found the last two (doc/design_review.rst, R81 to R84);
- the function of 1.6 signed off on the patched sources: the bench, both
  netlists, coverage and mutants;
- the interface's open cases: when continuous mode opens a run, what the
  estimator copies, the seed load and results against `EST_BUSY`, the moment a
  read samples the core, and the rest of interface.rst's new rows;
- no net of the layout goes round the north row at global route (1.3 to 1.5
  had one or two, off the worst paths).

Open at 1.6:

- the area goal: 549,466 µm² against 528,200, and the cell goal: 40,942
  against 38,500, for the causes of 1.4 (runs/r16_recovery.rst,
  runs/r24_spares.rst): the 795 spare cells (12,890 µm²), the buffers that the
  fanout limit of 8 asks for, about 1,000 hold and delay cells, and the drop-in
  pins and macros.
- CI takes 46 to 59 minutes where it aims at 20, since the bench with
  the four new runs builds slowly in the simulator.
- the kit's extra DRC rules and a trial fill have not been run on the 1.6
  GDS (both were stopped to give the sign-off run the machine).
- the bench that signs off 1.6 is the patched copy, which no lock holds.
- four mutants that no test can catch (tb/README.rst, Known survivors).
- a metal-only ECO on the 1.6 database has not been tried.
- not tried at a chip top, as at 1.0 to 1.5: the TopMetal2 power connection,
  detailed routing to the pins, and LVS, DRC and antenna checks.

## Hand-over

What the block owner hands to chip integration, all from the final routed
database of release 1.6 (`build/release_1_6/pnr/final.odb`, made by `make
release-1-6`):

| item | where |
| --- | --- |
| routed block | `make release-1-6` writes GDS, LEF, Liberty (slow, typical, fast), both netlists, SPEF (three extraction corners), SDC (func, shift) and the spare list into `build/release_1_6/handoff/`; doc/integration.rst says how each is made and checked, and what 1.2 to 1.6 change |
| spare cells | `build/release_1_6/handoff/siaya_cr_spares.txt` (instance, cell, place, cluster, clock); `make release-1-6-spare-reach` and `make release-1-6-spare-map` measure and draw them |
| technology set-up script | `flow/tech_setup.tcl` (`make tech`), run at build time from the installed kit |
| both cell lists | `build/release_1_6/tech/logic_cells.txt` and `clock_cells.txt`, also copied into the hand-off folder; `make release-1-6-check-cells` holds every netlist to them |
| RC correlation record | `make release-1-6-rc-correlation` and `make release-1-6-gap-crossings`, figures in runs/r30_release_1_6.rst (release 1.6), runs/r28_release_1_5.rst (1.5), runs/r26_clean.rst (1.4), runs/r21_crossings.rst (1.3) and runs/r19_correlation.rst (the fit); the fitted layer values and their basis in `flow/tech_setup.tcl` and doc/plan.rst |
| margin correlation record | `make release-1-6-stage-margins`, figures in runs/r30_release_1_6.rst; the margins' basis in doc/plan.rst |
| ECO scripts | metal-only: `make eco-metal ECO_PATCH=...` (`flow/eco.mk`, `scripts/eco_cones.py`, `scripts/eco_spare_map.py`, `flow/eco_metal.tcl`, `signoff/siaya_cr_eco_metal.toml`, the procedure in doc/integration.rst), on 1.6 as `make release-1-6-eco-metal` with the release patches first in `ECO_PATCH` (untried); with new cells: `make eco` (`flow/eco.tcl`, `scripts/eco_frozen.py`) |
| integration notes | doc/integration.rst: outline, pins, layers, keep-outs, supplies and IR-drop shares, clocks, resets, port budgets, scan, fill, releases 1.1 to 1.6, the metal-only ECO procedure |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets, the recovery of 1.2, the north row's gaps of 1.3, the spare cells and metal-only ECO of 1.4, releases 1.5 and 1.6), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst`, `change_1_1.rst`, `siaya_cr_spares.txt` (generated) |
| `eco/` | release patches on the main sources: 1.5 (`release_1_5.patch`) and 1.6 (`release_1_6.patch`, applied after it), the trial of the metal-only stage and the patch that it must refuse, with their note |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench (locked, nineteen runs; the 1.6 copy has twenty-four), gate bench (four runs), lockstep wrapper, netlist benches; `tb/pending` lists what stays open |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, the 1.1 pin and arc lists, the release proofs' table, the 1.1 ECO cone, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, layout stages with the spare cells, the ECO stages, hand-off views, and `release_1_6.mk`, which builds and checks release 1.6 |
| `scripts/` | own checks and records: cell lists, floorplan and scan targets, reset paths, lockstep, release proofs, pin and arc lists, hand-off checks, breakdown, worst paths, pictures, CI steps |
| `signoff/` | the sign-off configuration of 1.6 (`siaya_cr_1_6.toml`) and those of 1.4 and 1.5, all with the goals of 1.2 to 1.5, the extra-rules, trial-fill and metal-only ECO variants, and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci             # the test command: model tests, the 1.6 patches and their proofs against 1.1,
                    # function sign-off checks of 1.6 with mutants and coverage, and synthesis,
                    # placement, floorplan, spare and reset path checks, equivalence and early
                    # sign-off of the 1.6 sources
make signoff        # release 1.6 from the checkout to GDS and hand-off views, the sign-off command,
                    # and the own checks on its database; RELEASE=1 adds the release bars
make release-1-6    # the patched copy of release 1.6 through the whole flow, with its views
make release-1-6-TARGET             # any target below on release 1.6, in build/release_1_6
make release-1-6-bench-sim          # every bench run of the 1.6 copy in the four-state simulator
make release-1-6-equiv-release      # the files of the 1.6 copy changed since 1.1, proved or left out with reasons
make lockstep       # the main RTL beside release 1.1 in every bench run, compared at every edge
make equiv-release  # each main RTL file changed since 1.1 proved against its 1.1 version
make eco-metal ECO_PATCH=eco/NAME.patch   # a metal-only ECO on the routed database, with spares
make eco-metal-image                # the rerouted nets and the spares used
make eco ECO_PATCH=eco/NAME.patch   # a functional ECO on the routed database, with new cells
make spare-reach spare-map          # every logic cell's distance to each spare kind, and their picture
make trial-fill     # fill a copy of the final GDS and run the kit's density rules on it
make test           # model tests, the testbench runs and the gate bench
make vectors        # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
make handoff-check  # read every hand-off view as the chip would
make worst-paths    # ten worst setup and hold paths of the last sign-off run
make rc-correlation gap-crossings   # global-route estimate against extraction, nets across the macro rows
```

Release 1.5 and the 1.4 layout are built at commit a351bc9 (`make signoff`
there, or `make release-1-5` with its `release-1-5-*` checks).
