# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. The block holds 42,766 placed standard cells and six SRAM
macros on a 1.78 × 1.20 mm die.

![Routed block](runs/r08_routed.png)

The routed block of run r08, drawn from its GDS: the estimator's six SRAMs
(white outlines) in a middle row, a south row and on the east edge, the
TopMetal1 supply straps north to south, and the wiring on Metal2 to Metal5.

## Status: release 1.0

Release 1.0 is the layout built from commit 1d08697. A clean checkout of that
commit rebuilt every result with `make signoff` (run r09): `SIGNOFF PASS
siaya_cr: 29 passed`, with the lock not applicable in a clone that has no
locked limits beside it, and all 17 steps passed. `signoff run --release` on
the same build (run r10), with the locked limits in reach, gave `SIGNOFF PASS
siaya_cr: 30 passed` with `signoff/pending` empty. The figures below come from
those runs (runs/r09_release.rst). The layout is the one of runs r06 to r08,
rebuilt byte for byte but for the dates in the GDS headers.

Closed at 1.0:

- every target of the specification, in the table below, and the outline
  fixed at RTL freeze;
- the kit's DRC rules including the extra ones, LVS and antennas, with no
  marker (the extra rules in run r08, runs/r08_closure.rst);
- the hand-off views and their checks (`make handoff`, `make handoff-check`,
  doc/integration.rst);
- the rules for the root clock gates, checked by the gate bench
  (tb/README.rst).

Open at 1.0:

- the placed count, 42,766 cells against the specification's estimate of
  about 31,000. Three lanes would come nearer, but their outline cannot hold
  the macro rows and they would miss the throughput goal
  (runs/r02_lanes.rst). The locked ceiling of 62,000 cells is met.
- six mutants of the sign-off draw that no test can catch, each with an
  outcome that the interface leaves free (tb/README.rst, Known survivors).
- sign-off's equivalence of the routed netlist with the RTL rests on random
  cycles for 691 of its 11,442 compare points. The equivalence tool proves the
  same netlist through the placed one (`make equiv-final`, tools/README.rst).
- the block is not filled. The chip fills it and checks density
  (doc/integration.rst, Metal fill and density), so the kit's density rules
  were not run on the block.

| target | limit | measured | run |
| --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 Msym/s | r09, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 cycles | r09, testbench `test=workload` |
| loop delay D | ≤ 8 cycles | 7 cycles | model test `test_correction_reaches_the_seventh_group`, bit-exact stream runs |
| setup, slow corner, extracted, 5% OCV, 250 ps | ≥ 0 | +0.869 ns | r09 |
| hold, slow and fast, 50 ps (350 ps between the clocks) | ≥ 0 | +0.065 ns fast | r09 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | r09 (sdc, slack) |
| outline | die ≤ 2,137,900 µm² | 2,137,888 µm² | r09 |
| starting utilization | 52% | 52.2% (55% final) | r09 |
| skew / insertion delay | ≤ 0.6 ns / ≤ 2.7 ns | clk 0.280 / 1.659 ns, axil_clk 0.056 / 1.446 ns (slow corner, worst) | r09 clock report |
| idle standard-cell power | ≤ 15% of the workload | 7.03% (typical corner, extracted) | r09 |
| static IR drop | ≤ 3% per rail | 0.097% VDD, 0.062% VSS | r09 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | mean +0.32%, worst −8.87% | r09 |
| stage margins | no endpoint that meets a stage's margin fails after extraction | none of 8,066 | r09 |
| DRC, LVS, antennas | clean | clean, extra rules included | r09, r08 |
| placed cells | about 31,000 | 42,766 | r09 |

## Hand-over

What the block owner hands to chip integration, all from the final routed
database of run r09 (commit 1d08697):

| item | where |
| --- | --- |
| routed block | `make handoff` writes GDS, LEF, Liberty (slow, typical, fast), both netlists, SPEF (three extraction corners) and SDC (func, shift) into `build/handoff/` from `build/pnr/final.odb`; doc/integration.rst says how each is made and checked |
| technology set-up script | `flow/tech_setup.tcl` (`make tech`), run at build time from the installed kit |
| both cell lists | `build/tech/logic_cells.txt` and `build/tech/clock_cells.txt`, also copied into `build/handoff/`; `make check-cells` holds every netlist to them |
| RC correlation record | `make rc-correlation` (scripts/rc_correlation.py), figures in runs/r09_release.rst; the fitted layer values and their basis in doc/plan.rst |
| margin correlation record | `make stage-margins` (scripts/stage_margins.py), figures in runs/r09_release.rst; the margins' basis in doc/plan.rst |
| integration notes | doc/integration.rst: outline, pins, layers, keep-outs, supplies and IR-drop shares, clocks, resets, port budgets, scan, fill |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench (sixteen runs), gate bench (four runs), netlist benches |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, layout stages and hand-off views |
| `scripts/` | own checks and records: cell lists, floorplan and scan targets, reset paths, hand-off checks, worst paths, pictures, CI steps |
| `signoff/` | sign-off configuration, its extra-rules variant and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci             # the test command: model tests, function sign-off checks with mutants and
                    # coverage, synthesis, placement, floorplan and reset path checks,
                    # equivalence and early sign-off
make signoff        # every result from the checkout to GDS and hand-off views, the sign-off
                    # command and the own checks
make test           # model tests, the sixteen testbench runs and the gate bench
make vectors        # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
make handoff-check  # read every hand-off view as the chip would
make worst-paths    # ten worst setup and hold paths of the last sign-off run
```
