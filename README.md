# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. The block holds about 40,000 placed standard cells and six
SRAM macros.

![Placed block](runs/r01_place.png)

The picture is the placed design of run r01: the estimator's six SRAMs in the
south band around the bank channel, the tracking path in the north band.

## Status

The RTL, the testbench, the constraints and the flow through placement stand.
The clock tree, routing and sign-off have not been run yet, so the block is
**not signed off**. Figures below come from the commit that adds this file.

| target | limit | measured | run |
| --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 Msym/s | testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 cycles | testbench `test=workload` |
| loop delay D | ≤ 8 cycles | 7 cycles | model test `test_correction_reaches_the_seventh_group`, bit-exact stream runs |
| setup at placement, clk | ≥ −0.42 ns (5% of the period) | +0.400 ns, ideal clocks | r01b |
| setup, slow corner, extracted | ≥ 0 | not run | |
| hold, slow and fast | ≥ 0 | not run | |
| starting utilization | 52% | 52.0% | r01 |
| skew / insertion delay | ≤ 0.6 ns / ≤ 2.7 ns | not run | |
| idle standard-cell power | ≤ 15% of the workload | not run (estimate 8 to 10%, plan.rst) | |
| static IR drop | ≤ 3% per rail | not run | |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | not run | |
| stage margins | no endpoint that meets a stage's margin fails after extraction | not run | |
| placed cells | about 31,000 | 40,308 | r01, r02 |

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
make test      # model tests and all twelve testbench runs
make vectors   # regenerate tests/cases/ from the model
make synth floorplan place layout-image
```
