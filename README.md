# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. The block holds 42,008 placed standard cells and six SRAM
macros on a 1.78 × 1.20 mm die.

![Placed block](runs/r01_place.png)

The picture is the placed design of run r01: the estimator's six SRAMs in the
south band around the bank channel, the tracking path in the north band.

## Status

The block is routed and signed off at its targets. A rebuild from a clean
checkout of commit 3400335 (`make signoff`, run r05) reproduced the layout of
run r04 exactly and gave `SIGNOFF PASS siaya_cr: 29 passed`, with every own
check below passing. The RTL is frozen at commit 3c04bf2. The kit's extra DRC
rules and its density rules were not run (see runs/r04_signoff.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 Msym/s | r04, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 cycles | r04, testbench `test=workload` |
| loop delay D | ≤ 8 cycles | 7 cycles | model test `test_correction_reaches_the_seventh_group`, bit-exact stream runs |
| setup, slow corner, extracted, 5% OCV, 250 ps | ≥ 0 | +0.846 ns | r04 |
| hold, slow and fast, 50 ps | ≥ 0 | +0.241 ns slow, +0.087 ns fast | r04 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | r04 (sdc, slack) |
| starting utilization | 52% | 52.0% (54.4% final) | r01, r04 |
| skew / insertion delay | ≤ 0.6 ns / ≤ 2.7 ns | clk 0.252 / 1.501 ns, axil_clk 0.063 / 1.594 ns (slow corner, worst) | r03 clock report |
| idle standard-cell power | ≤ 15% of the workload | 6.92% (2.87 of 41.42 mW, typical corner, extracted) | r04 |
| static IR drop | ≤ 3% per rail | 0.048% | r04 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | mean +0.86%, worst +5.54% | r04 |
| stage margins | no endpoint that meets a stage's margin fails after extraction | none of 8,025 | r04 |
| DRC, LVS, antennas | clean | clean (the kit's extra rules not run) | r04 |
| placed cells | about 31,000 | 42,008 | r03 |

The placed count is over the plan. Three lanes would come nearer, but their
outline cannot hold the macro rows and they would miss the throughput goal
(runs/r02_lanes.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (ports and registers), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up and layout stages |
| `scripts/` | own checks: cell lists, floorplan and scan targets, band density, picture, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci        # the test command: model tests, function sign-off checks, synthesis,
               # placement, floorplan check, equivalence and early sign-off
make signoff   # every result from the checkout to GDS and hand-off views, the sign-off
               # command and the own checks
make test      # model tests and all twelve testbench runs
make vectors   # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
```
