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

![Placed block](runs/r06_place.png)

The picture is the placed design of run r06: the estimator's six SRAMs in the
south band around the bank channel, the tracking path in the north band.

## Status

The block is routed and passes sign-off at its targets. A second review of the
plan led to three fixes, now in the RTL, constraints and bench (doc/design_review.rst,
R13 to R15): both resets are sampled in each clock instead of clearing flops
asynchronously, the two clock pins may arrive 0.3 ns apart, and the lock flag
clears when a pass ends. The RTL was frozen at commit 3c04bf2 and changed after
that for these rows only; the outline did not change. The layout of run r06
passed every check of `signoff run` except the record, which still held the
figures of run r04. A rebuild from a clean checkout of commit b25e7ef
(`make signoff`, run r07) reproduced that layout and gave `SIGNOFF PASS
siaya_cr: 29 passed`, with the record check at 19 of 19 and all 13 own checks
passing. The kit's extra DRC rules and its density rules were not
run (runs/r06_review_fixes.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 Msym/s | r06, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 cycles | r06, testbench `test=workload` |
| loop delay D | ≤ 8 cycles | 7 cycles | model test `test_correction_reaches_the_seventh_group`, bit-exact stream runs |
| setup, slow corner, extracted, 5% OCV, 250 ps | ≥ 0 | +0.869 ns | r06 |
| hold, slow and fast, 50 ps (350 ps between the clocks) | ≥ 0 | +0.065 ns fast | r06 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | r06 (sdc, slack) |
| starting utilization | 52% | 52.2% (55% final) | r06 |
| skew / insertion delay | ≤ 0.6 ns / ≤ 2.7 ns | clk 0.280 / 1.659 ns, axil_clk 0.056 / 1.446 ns (slow corner, worst) | r06 clock report |
| idle standard-cell power | ≤ 15% of the workload | 7.03% (typical corner, extracted) | r06 |
| static IR drop | ≤ 3% per rail | 0.097% VDD, 0.062% VSS | r06 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | mean +0.32%, worst −8.87% | r06 |
| stage margins | no endpoint that meets a stage's margin fails after extraction | none of 8,066 | r06 |
| DRC, LVS, antennas | clean | clean (the kit's extra rules not run) | r06 |
| placed cells | about 31,000 | 42,766 | r06 |

The placed count is over the plan. Three lanes would come nearer, but their
outline cannot hold the macro rows and they would miss the throughput goal
(runs/r02_lanes.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (ports and registers), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench, sixteen runs |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up and layout stages |
| `scripts/` | own checks: cell lists, floorplan and scan targets, reset paths, band density, picture, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci        # the test command: model tests, function sign-off checks with mutants and
               # coverage, synthesis, placement, floorplan and reset path checks,
               # equivalence and early sign-off
make signoff   # every result from the checkout to GDS and hand-off views, the sign-off
               # command and the own checks
make test      # model tests and all sixteen testbench runs
make vectors   # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
```
