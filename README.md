# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. Release 1.1 holds 42,787 placed standard cells and six SRAM
macros on a 1.78 × 1.20 mm die.

![Routed block](runs/r11_routed.png)

The routed block of release 1.1 (run r11), drawn from its GDS: the estimator's
six SRAMs (white outlines) in a middle row, a south row and on the east edge,
the TopMetal1 supply straps north to south, and the wiring on Metal2 to Metal5.

## Status: release 1.1

Release 1.1 adds a sticky loss-of-lock bit, `STATUS[9]` `LOCK_LOST`, set when
the lock detector takes `LOCK` from 1 to 0 during a pass and cleared by
writing 1, and raises the `ID` version to 2 (doc/change_1_1.rst,
doc/interface.rst). It was made as a functional ECO on the routed database of
release 1.0: the RTL, model and testbench changes stand as a patch in `eco/`,
and `flow/eco.tcl` copies the changed cones into the 1.0 database with every
1.0 cell locked (runs/r11_eco.rst). A review of the written change before the
RTL patch found ten faults, R16 to R25 in doc/design_review.rst, each fixed.

Release 1.1 is the build of commit 6ef6b60. Its sign-off configuration is
`signoff/siaya_cr_eco.toml` (`siaya_cr-eco`), with the same limits as 1.0, a
frozen table that keeps ports, pins, pin order, outline, placement and clock
tree, and its own targets. Run r11 gave `SIGNOFF PASS siaya_cr-eco: 30 passed`
and recorded the figures. Run r13 rebuilt both releases from a clean checkout
with `RELEASE=1 make signoff`, which signs off 1.0 and then the ECO with the
release bars: `SIGNOFF PASS siaya_cr: 30 passed` and `SIGNOFF PASS
siaya_cr-eco: 31 passed`, with `signoff/pending` empty, and every own check on
the ECO's database passed (runs/r13_release.rst). The rebuilt 1.0 and ECO
layouts are byte for byte those of runs r09 and r11.

| target | limit | measured, 1.1 | run |
| --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 Msym/s | r11, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 cycles | r11, testbench `test=workload` |
| loop delay D | ≤ 8 cycles | 7 cycles | model test `test_correction_reaches_the_seventh_group` |
| setup, slow corner, extracted, 5% OCV, 250 ps | ≥ 0 | +0.869 ns | r11 |
| hold, slow and fast, 50 ps (350 ps between the clocks) | ≥ 0 | +0.052 ns fast (`lock_lost` to `scan_out[5]`, shift) | r11 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | r11 (sdc, slack) |
| outline | die ≤ 2,137,900 µm² | 2,137,888 µm², unchanged | r11 |
| skew / insertion delay | ≤ 0.6 ns / ≤ 2.7 ns | clk 0.278 / 1.659 ns, axil_clk 0.056 / 1.446 ns (slow corner) | r11 clock report |
| idle standard-cell power | ≤ 15% of the workload | 7.08% (typical corner, extracted) | r13 |
| static IR drop | ≤ 3% per rail | 0.097% VDD | r11 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | mean +0.32%, worst −8.89% | r13 |
| stage margins | no endpoint that meets a stage's margin fails after extraction | none of 8,066 | r13 |
| DRC, LVS, antennas | clean | clean | r11 |
| density, on a trial fill of a copy | the kit's rules | no marker | r12 |
| ECO: cells added / removed / moved | ≤ 80 / 40 / 0 | 42 / 21 / 0 | r11 |
| ECO: nets rerouted | ≤ 200 | 141 | r11 |
| placed cells | about 31,000 | 42,787 | r11 |

Closed at 1.1:

- the change, in RTL, model and testbench, with the new logic's runs in the
  bench (`lock_lost`, `lock_lost_cases`, `lock_lost_resets`) and the model
  (four tests), and the release 1.0 bench still passing on the 1.0 RTL;
- the ECO as a scripted stage, with every target above, equivalence of the
  ECO's netlist with its resynthesis (sign-off) and with the patched RTL (the
  equivalence tool, `make eco-equiv`), and the own checks on its database;
- the trial fill with the kit's density rules (runs/r12_trial_fill.rst);
- the integration notes' list of what 1.1 changes for the chip.

Open at 1.1:

- the placed count, 42,787 cells against the specification's estimate of
  about 31,000, as at 1.0 (runs/r02_lanes.rst). The locked ceiling of 62,000
  cells is met.
- six mutants that no test can catch, the same as at 1.0, each with an
  outcome that the interface leaves free (tb/README.rst, Known survivors).
  The random draw of the patched design put one mutant into the changed code
  (the lock flag's next value in `cr_lock`), and the bench caught it. Five hand-made faults of the new logic were caught
  in scratch builds.
- sign-off's RTL equivalence rests on random cycles for 676 of its 11,451
  compare points; the equivalence tool proves the ECO's netlist in full.
- the patched bench takes about 15 minutes to compile in sign-off (the 1.0
  bench about 3), so CI's function checks of the patched design take most of
  its time.
- the shift-mode hold of the new chain end, `lock_lost` to `scan_out[5]`,
  is +0.052 ns, the block's new worst hold; the ECO pads hold in functional
  timing only.
- not tried at a chip top, as at 1.0: the TopMetal2 power connection,
  detailed routing to the pins, and LVS, DRC and antenna checks.

### Release 1.0

Release 1.0 is the layout built from commit 1d08697 (runs r09 and r10,
runs/r09_release.rst). `make` still builds it exactly: the ECO leaves the RTL
and scripts of release 1.0 as they are, `build/pnr/` holds the 1.0 database and
`build/eco/` the ECO's, and `signoff run signoff/siaya_cr.toml` signs off 1.0.
Run r13 signed off both.

## Hand-over

What the block owner hands to chip integration, all from the final routed
database of release 1.1, the ECO's (`build/eco/pnr/final.odb`):

| item | where |
| --- | --- |
| routed block | `make eco-handoff` writes GDS, LEF, Liberty (slow, typical, fast), both netlists, SPEF (three extraction corners) and SDC (func, shift) into `build/eco/handoff/`; doc/integration.rst says how each is made and checked, and what 1.1 changes |
| technology set-up script | `flow/tech_setup.tcl` (`make tech`), run at build time from the installed kit |
| both cell lists | `build/tech/logic_cells.txt` and `build/tech/clock_cells.txt`, also copied into the hand-off folder; `make check-cells` holds every netlist to them |
| RC correlation record | `make rc-correlation` on the ECO's database, figures in runs/r13_release.rst; the fitted layer values and their basis in doc/plan.rst |
| margin correlation record | `make stage-margins` with the ECO's final layout, figures in runs/r13_release.rst; the margins' basis in doc/plan.rst |
| ECO scripts | `eco/lock_lost.patch`, `flow/eco.mk`, `scripts/eco_cones.py`, `flow/eco.tcl`, `scripts/eco_frozen.py`, and the configuration `signoff/siaya_cr_eco.toml` |
| integration notes | doc/integration.rst: outline, pins, layers, keep-outs, supplies and IR-drop shares, clocks, resets, port budgets, scan, fill, release 1.1 |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench (sixteen runs), gate bench (four runs), netlist benches |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, layout stages, the ECO stage and hand-off views |
| `scripts/` | own checks and records: cell lists, floorplan and scan targets, reset paths, hand-off checks, worst paths, pictures, CI steps |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO (release 1.1), the extra-rules and trial-fill variants, and the locked limits |
| `eco/` | the patch of release 1.1 to the RTL, model and testbench |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci             # the test command: model tests, function sign-off checks with mutants and
                    # coverage of release 1.0 and of the patched copy, synthesis, placement,
                    # floorplan and reset path checks, equivalence and early sign-off
make signoff        # every result from the checkout to GDS and hand-off views for release 1.0
                    # and the ECO of 1.1, the sign-off command on both, and the own checks on
                    # the ECO's database; RELEASE=1 signs off the ECO with the release bars
make eco            # the ECO alone: patched copy, its synthesis, the cones and the layout stage
make trial-fill     # fill a copy of the ECO's GDS and run the kit's density rules on it
make test           # model tests, the sixteen testbench runs and the gate bench (release 1.0;
                    # the patched copy in build/eco/src has its own tb/run.sh)
make vectors        # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
make handoff-check  # read every hand-off view as the chip would
make worst-paths    # ten worst setup and hold paths of the last sign-off run
```
